# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 053](doc/figures/bime_routed.png)

The picture is the routed layout of run 053 (the flow of 411a88b, RTL of c711a84, TRACKER_DEPTH
16), which run 054 rebuilt bit for bit, on the outline fixed at RTL freeze: filter SRAMs along the
north edge, page buffer SRAMs above the memory-controller band in the south, the dirty buffer
between the filter pairs, the clock controllers at the middle of the south (mclk) and north (lclk)
edges, and the monitor keep-out at the south-east corner.

## Status

**Not signed off.** Run 054, `make signoff` from a clean clone of e0ce29b, ended with SIGNOFF
PASS (29 checks passed; frozen, antenna, levels, faults and record not applicable) and all eleven
of the project's checks passing, in 151 minutes. The block is still not signed off, because two
targets that sign-off does not judge are missed and stand in signoff/pending. The requirements'
lookup bound is missed after three designs of the filter bank's start rules, which the
requirements let the hand-off and release go past from the best routed database. The page copy of
128 mclk cycles is missed by one cycle at two of sixteen testbench seeds, with its cause found and
no fix yet. The release run on run 054's result has not been run yet.

RTL freeze was declared at cb837c3. The RTL changed once since, at c711a84, for the lookup bound
(requirements, Filter and request path): follows of the same set, four-row write buffers, paced
request starts and walk sets that keep two rows (runs/050-lookup-start-rules.rst).

The figures below come from run 054, `make signoff SIGNOFF_RECORD=--record` in a clean clone of
e0ce29b. It rebuilt the layout of run 053 bit for bit (the same final DEF), built every view, ran
the whole sign-off (`signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8
--record`) and the project's checks. The report's lines are in runs/054-clean-signoff.rst, the
recorded figures in runs/signoff.csv and the clock figures in runs/clock_tree.csv, all from that
run. The commits after e0ce29b change documents, run records, the list of pending items and the
testbench (b6e92f9, the register agent; b0e8bb0, checks for two mutants that survived run 054),
and no layout result. runs/signoff.csv holds run 054's figures; the testbench of b0e8bb0 gives
the same bench figures (`signoff run --only bench --record` left the file unchanged).

| Target (requirements) | Limit | Measured (run 054) | Check |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | worst +58.6 ps (func and capture at SS), +185.7 ps in shift; every mode at SS, TT and FF passes (66 of 66 items) | sign-off slack |
| Hold at SS, TT and FF, every mode | slack >= 0 | worst at FF: +4.8 ps func, +4.0 ps shift, +4.8 ps capture | sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc, every exception with its reason (the plan's constraints section) | sign-off sdc, constrained, exceptions |
| mclk and lclk skew, func and capture, SS TT FF | 80 ps | mclk 68.2 / 64.2 / 66.0 ps, lclk 42.0 / 35.0 / 31.9 ps (SS / TT / FF), SRAM clock pins included; the project's aim of 70 ps at SS is met, by 1.8 ps | make check-clocks |
| mclk and lclk insertion from the clock pin, controller included | 350 ps | mclk func 290.3 / 232.1 / 203.6 ps, capture 322.5 / 256.5 / 223.8 ps; lclk func 173.7 / 132.3 / 110.7 ps, capture 205.5 / 156.5 / 130.8 ps (SS / TT / FF); the project's aim of 330 ps at SS is met, by 7.5 ps | make check-clocks |
| SRAM hold at FF, typical-only views | 10 ps beyond the derate (the plan's own margin) | 15.0 ps; the SRAM clocks come 41.8 ps ahead of the register mean at SS | make check-sram-hold |
| SLVT share of cells | at most 32% | 5.4% (4,652 of 86,765 cells) | make check-slvt |
| Starting utilization and outline | 52%, 1.6:1, fixed at RTL freeze | core 282.96 x 177.12 um (1.598:1), die 287.28 x 181.44 um = 52,124 um2 against the goal of 52,130 um2; the frozen netlist filled 51.9%, the current one 56% | make check-floorplan, sign-off goals |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | sign-off routing |
| Static IR drop per rail | 2% | VDD 1.58% (11.1 mV), VSS 1.61% (11.3 mV), with the specification's bump array as feed points (756 a net) and the specification's macro powers | sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed (LVS traced without device extraction, as the kit has no deck) | sign-off drc and lvs |
| Scan | 8 chains within 10%, a pattern through each | 2,122 to 2,123 flops a chain; 516 bits checked on the final netlist, none wrong | make check-floorplan, make scan-sim-final |
| Controller simulation | two pulses per capture, none in shift | passes on the RTL and on both controllers of the final netlist | make occ-sim, make occ-sim-netlist |
| No unknown control output after reset | four-state run | passes | make x-sim |
| Coverage and mutants | 90% of lines and branches; mutant bars | passed, 99.0% of lines and 98.4% of branches; survivors 96 and 98 (the new follow logic) got checks at the ports in b0e8bb0, and a mutant run at that commit leaves only 105, judged equivalent | sign-off coverage and mutants |
| Timing models | every port path within 5 ps of flat timing | worst difference 3.3 ps, in all nine mode and corner cases | make check-model |
| Uncached page copy | at most 128 mclk cycles | 128 at seed 1 (sign-off's); 129 at seeds 8 and 9 of 16 | sign-off bench, +test=workload; pending row page-copy-seeds |
| Lookup, FIFO read to result | 5 mclk cycles | **5 in workload and collide (0% over five); 6 in order and latency (4.78% and 3.46% over five); 8 where a walk set takes its turn (murphi)** | make bench (seed 1, testbench of b6e92f9); pending row lookup-latency |
| Size | planned 57,500 synthesized cells (the locked limits) | 68,606 synthesized (57,513 at RTL freeze), 77,549 placed, 86,765 routed (taps, fill and decap not counted) | sign-off size; cell counts of the placed and final DEF |

signoff/pending holds the misses that sign-off does not judge, each with its figure and cause:

- lookup-latency: one SRAM port takes at most one writing lookup every two cycles, so a run of
  writing requests to other sets of one bank is held in L1 for 1 cycle a request (lookup 6
  cycles), and 3 with a walk set's turn (8 cycles). Three designs of the start rules were built
  and measured over eight seeds (runs/lookup_sweep.txt, `make lookup-sweep`): the rules of RTL
  freeze (7 cycles, 8 with a walk set's turn, 14.89% of collide's lookups over five), follows
  added (collide 0.11%, still 7), and the adopted rules (6 and 8 cycles). The plan derives the
  bound from the port bandwidth (section Port bandwidth and the lookup bound).
- page-copy-seeds: 129 cycles a page at seeds 8 and 9, where a host write-back on mc_wr delays the
  last remap of the measured span by 4 cycles. Seeds 12 to 15 gave 173 cycles until the
  testbench's register agent was fixed to keep a command queued behind the four slots.

Closed in this round (runs 050 to 054):

- The lookup bound, as far as one SRAM port allows: the collide run went from 15.4% of lookups
  over five cycles (at most 7) to none, and the longest hold for write-buffer room from 2 cycles
  to 1. The new rules are checked by the testbench's probe and port bursts, six bad cases of
  `make bench-fails`, and the Murphi pipeline model, which proves the holds of 1 and 3 cycles.
- Clock insertion with 2,192 more registers: the balance's padded branches now aim 6 ps under the
  latest branch, which took the capture insertion from 331.5 ps (run 051) to 322.5 ps.
- The workload's failures at seeds 12 to 15, caused by the testbench's register agent.

Open:

- The two pending rows above.
- The release run on run 054's result (`signoff run signoff/bime.toml --release`), and with it the
  declaration of release 1.0.
- No ECO stage: nothing needs fixing after routing in run 054, and the earlier test-enable hold
  misses (clock-gating checks that the flow's timer does not report in shift) are fixed in the
  flow, with two delay buffers on each functional gate's test enable.
- The skew keeps only 1.8 ps beyond its 70 ps aim at SS.
- DRC ran on 111 of the die's 551 windows, as sign-off draws them.
- Sign-off's lef check belongs to the drawn kinds and does not run on a block (on ASAP7 it stops
  with "asap7 has no deck for drawn layouts"); make check-lef stands in for it on the abstract.
- The views' clock-to-output arcs carry no derate, about 20 ps optimistic at SS unless the chip
  applies its own OCV; the shift models keep scan_en arcs that the block's exceptions remove,
  since the model writer drops exceptions with -to; SS, TT and FF share one extraction, as the kit
  has one set of RC rules. Each timing model is written in a session with one corner loaded.
- Equivalence is proved in two steps (RTL to synthesized to placed netlist); sign-off's equiv and
  rtl checks cover the final netlist.
- The unpaced room count (a fault in one term of the filter bank's ready) is caught only by the
  testbench's probe, which sign-off's bench and mutant runs do not include, so a mutant there
  would survive.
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
| `make bench-fails` | the testbench on seventeen faulted copies of the RTL, each of which must fail (all did at dcc7f73) |
| `make lookup-sweep` | the lookup figures of the adopted start rules and of earlier ones, over eight seeds (runs/lookup_sweep.txt) |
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
models are committed in views/ (from run 053), and sign-off's rebuilt check compares them with each
fresh build. doc/integration.rst gives the pins, supplies, clocks, resets, modes and which view goes
with each; doc/test.rst describes both clock controllers for test integration.

## Release 1.0

Release 1.0 is not declared yet. Its release run, `signoff run signoff/bime.toml --release` on
the result of run 054, has not been run; it takes about as long as run 054's sign-off, two and a
quarter hours. The lookup bound would stay a listed miss of the release, as the requirements allow
after three attempts. The page copy at seeds 8 and 9 has had no attempt at a fix yet, so it needs
one before the release can go past it. The earlier release run (run 049, on run 048's layout of the
frozen RTL) ended SIGNOFF PASS, but that layout is no longer the design.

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
