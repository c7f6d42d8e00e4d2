# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 046](doc/figures/bime_routed.png)

The picture is the routed layout of run 046 (the flow of 746c92d, RTL of cb837c3, TRACKER_DEPTH
16) on the outline fixed at RTL freeze: filter SRAMs along the north edge, page buffer SRAMs above
the memory-controller band in the south, the dirty buffer between the filter pairs, the clock
controllers at the middle of the south (mclk) and north (lclk) edges, and the monitor keep-out at
the south-east corner.

## Status

**Not signed off.** Run 048, `make signoff` from a clean clone of e21313f, ended with SIGNOFF
PASS (29 checks passed; frozen, antenna, levels, faults and record not applicable) and all eleven
of the project's checks passing, in 109 minutes. The block is still not signed off, because the
requirements' lookup bound is missed and stands in signoff/pending (lookup-latency), a target
that neither sign-off nor make signoff judges.

RTL freeze is declared: the RTL in rtl/ is frozen at cb837c3, and an RTL change needs a reason
from a report, a review or a failing test, written in its commit message. No RTL changed since.

The figures below come from run 048, `make signoff SIGNOFF_RECORD=--record` in a clean clone of
e21313f. It rebuilt the layout of run 046 bit for bit (the same final DEF), built every view, ran
the whole sign-off (`signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8
--record`) and the project's checks. The report's lines are in runs/048-clean-signoff.rst, the
recorded figures in runs/signoff.csv and the clock figures in runs/clock_tree.csv, all from that run.
The commits after e21313f change documents, run records, the check-clocks bad case and one comment
in the flow, and no result.

| Target (requirements) | Limit | Measured (run 048) | Check |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | worst +44.5 ps (func and capture at SS), +150.3 ps in shift; every mode at SS, TT and FF passes (66 of 66 items) | sign-off slack |
| Hold at SS, TT and FF, every mode | slack >= 0 | worst at FF: +6.1 ps func, +2.6 ps shift, +4.8 ps capture | sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc, every exception with its reason (the plan's constraints section) | sign-off sdc, constrained, exceptions |
| mclk and lclk skew, func and capture, SS TT FF | 80 ps | mclk 66.5 / 58.9 / 57.8 ps, lclk 46.7 / 35.6 / 32.2 ps (SS / TT / FF), SRAM clock pins included; the project's aim of 70 ps at SS is met | make check-clocks |
| mclk and lclk insertion from the clock pin, controller included | 350 ps | mclk func 294.7 / 235.1 / 205.7 ps, capture 327.1 / 259.7 / 226.0 ps; lclk func 187.3 / 139.8 / 116.6 ps, capture 219.0 / 163.9 / 136.6 ps (SS / TT / FF); the project's aim of 330 ps at SS is met, by 2.9 ps | make check-clocks |
| SRAM hold at FF, typical-only views | 10 ps beyond the derate (the plan's own margin) | 12.9 ps; the SRAM clocks come 38.8 ps ahead of the register mean at SS | make check-sram-hold |
| SLVT share of cells | at most 32% | 4.6% (3,375 of 73,965 cells) | make check-slvt |
| Starting utilization and outline | 52%, 1.6:1, fixed at RTL freeze | core 282.96 x 177.12 um (1.598:1), die 287.28 x 181.44 um = 52,124 um2 against the goal of 52,130 um2; the frozen netlist fills 51.9% | make check-floorplan, sign-off goals |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | sign-off routing |
| Static IR drop per rail | 2% | VDD 1.57% (11.0 mV), VSS 1.59% (11.1 mV), with the specification's bump array as feed points (756 a net) and the specification's macro powers | sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed (LVS traced without device extraction, as the kit has no deck) | sign-off drc and lvs |
| Scan | 8 chains within 10%, a pattern through each | 1,848 to 1,849 flops a chain; 516 checks pass on the final netlist | make check-floorplan, make scan-sim-final |
| Controller simulation | two pulses per capture, none in shift | passes on the RTL and on both controllers of the final netlist | make occ-sim, make occ-sim-netlist |
| No unknown control output after reset | four-state run | passes | make x-sim |
| Coverage and mutants | 90% of lines and branches; mutant bars | passed; survivor 103 only | sign-off coverage and mutants |
| Timing models | every port path within 5 ps of flat timing | worst difference 2.3 ps, in all nine mode and corner cases | make check-model |
| Uncached page copy | at most 128 mclk cycles | 128 | sign-off bench, +test=workload |
| Lookup, FIFO read to result | 5 mclk cycles | **5 in workload; 7 in collide (15.4% over five), 8 in random** | make bench (seed 1); pending row lookup-latency |
| Size | planned 57,500 synthesized cells (the locked limits) | 57,513 synthesized, 65,303 placed, 73,965 routed (taps, fill and decap not counted) | sign-off size; cell counts of the placed and final DEF |

signoff/pending holds the one miss that sign-off does not judge, with its figure:

- lookup-latency: a lookup takes up to 7 mclk cycles in the collide run (15.4% of 860 lookups over
  five) and 8 in random, against the requirements' five; workload stays at 5 (make bench, seed 1).
  A single-port filter bank must hold a lookup when its write buffer is full or a waiting walk
  takes the read slot; the plan derives the bound from the port bandwidth (section Port bandwidth
  and the lookup bound).

Closed in this round (runs 045 to 049):

- Clock insertion. mclk in capture at SS came down from 339.7 to 327.1 ps, inside the project's
  330 ps aim. Tap pads now sit behind the tap buffer, pad delays start from measured values and
  overshooting branches get a faster Vt, and gate copies are split by span at any size.
- Clock skew. make check-clocks had counted the skew from the clock pin's arrival on one side only,
  which hid 21 ps. With the count corrected, run 042 had 87.7 ps of mclk skew at SS, over the 80 ps
  limit. Run 046 has 66.5 ps. make check-clocks-skew-fails is a bad case that the old count passed.
- A complete clean `make signoff`: run 047 (on run 042's layout) ended SIGNOFF PASS but failed
  check-clocks, and run 048 is the run above.

Open:

- The lookup bound above.
- No ECO stage: the last violations (hold at three clock gates' test enables in shift, 4.1 ps at
  FF, in run 038) are clock-gating checks that the flow's timer does not report in shift, so a
  slack-driven ECO on the routed database found nothing (run 040). They are fixed in the flow
  instead, with two delay buffers on each functional gate's test enable (226 cells in run 046).
  Run 046 needs no fix after routing.
- The insertion margin at SS is 2.9 ps beyond the aim, and the latest branches still come out 5
  to 10 ps later after routing than the tree step estimated when it padded them.
- Release 1.0 is not declared, because the lookup bound is missed. The release run on run 048's
  result (run 049, `signoff run signoff/bime.toml --release`) ended SIGNOFF PASS with 30 checks
  passed, record included, but sign-off does not judge the project's pending row.
- Sign-off's lef check belongs to the drawn kinds and does not run on a block (on ASAP7 it stops
  with "asap7 has no deck for drawn layouts"); make check-lef stands in for it on the abstract.
- The views' clock-to-output arcs carry no derate, about 20 ps optimistic at SS unless the chip
  applies its own OCV; the shift models keep scan_en arcs that the block's exceptions remove,
  since the model writer drops exceptions with -to; SS, TT and FF share one extraction, as the kit
  has one set of RC rules.
- Equivalence is proved in two steps (RTL to synthesized to placed netlist); sign-off's equiv and
  rtl checks cover the final netlist.
- Mutant survivor 103 (presence changed only for a bad opcode, which writes nothing) is judged
  equivalent.
- Power and IR rest on the typical-only SRAM views and the specification's macro powers, so they
  are estimates.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the check of the IR feed points against the bump array,
sign-off's source checks with coverage and mutants
(`signoff run signoff/bime.toml --only lock,design,bench,coverage,mutants`), synthesis and
placement with the floorplan check, the equivalence of the placed netlist with the RTL, and
sign-off's early run on the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run, with the lookup-latency probe |
| `make bench-fails` | the testbench on nine faulted copies of the RTL, each of which must fail |
| `make occ-sim`, `make occ-sim-netlist` | the clock controller testbench on the RTL, and on each controller copied out of the final netlist |
| `make occ-figures` | the shift and capture figures of doc/test.rst, from the controller simulation |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make place`, `make gds` | the layout through placement, or to GDS |
| `make views` | the hand-off views into build/views: GDS, LEF abstract, Liberty for each mode at SS, TT and FF, netlists with and without supply pins, SPEF, stand-alone SDC for each mode and corner, the scan chain description |
| `make check-floorplan`, `check-clocks`, `check-slvt`, `feed-points`, `check-lef`, `check-model`, `check-sram-hold` | the project's own checks of targets that sign-off does not measure, each with a `-fails` case (`check-clocks-skew-fails` as well) |
| `make scan-sim`, `make scan-sim-final`, `make x-sim`, `make equivalence` | scan shift through every chain of the placed or final netlist, the four-state reset run, the equivalence proof |
| `make size-by-unit` | cell counts by unit from a trial synthesis that keeps the hierarchy |
| `make signoff` | everything to GDS, the views, the whole sign-off and the checks above; fails if any of them fails |

The tools needed are the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, KLayout and Python 3. Synthesis, layout, the
four-state simulator and the equivalence checker are set up in tools/, whose README gives their
versions and which tool runs each step.

## Hand-off

`make views` builds every view from the routed database. The LEF abstract and the nine timing
models are committed in views/, and sign-off's rebuilt check compares them with each fresh
build. doc/integration.rst gives the pins, supplies, clocks, resets, modes and which view goes
with each; doc/test.rst describes both clock controllers for test integration. The release run
(run 049) passes, but release 1.0 is not declared while the lookup bound stands in
signoff/pending.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | plan.rst (the specification with floorplan and clocking), interface.rst (ports, registers, outcomes where requests meet), design_review.rst, models.rst, integration.rst, test.rst |
| rtl/ | the design, one module per file; rtl/macro/ our models of the SRAM macros |
| tb/ | the top-level testbench, the controller testbench, unit benches, scan and reset runs |
| model/ | the reference model and the Murphi models |
| constraints/ | the SDC of the three modes |
| flow/ | flow settings and the floorplan, grid, scan, clock tree and repair scripts, and the view scripts |
| scripts/ | the project's own checks |
| views/ | the committed LEF abstract and timing models |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
