# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 067](doc/figures/bime_routed.png)

The picture is the routed layout of run 067 (commit 7ee81a8, RTL of 5a63017, TRACKER_DEPTH 16), on
the outline fixed at RTL freeze: filter SRAMs along the north edge, page buffer SRAMs above the
memory-controller band in the south, the dirty buffer between the filter pairs, the clock
controllers at the middle of the south (mclk) and north (lclk) edges, and the monitor keep-out at
the south-east corner. Releases 1.0 and 1.1 have the same floorplan; their pictures are the ones
committed at 0c36c26 and 3bf2806.

## Status

**Release 1.2 (commit f349f0b): the four RTL mends after release 1.1, laid out once and run
through sign-off (run 067) and a release run (run 068): SIGNOFF PASS with the release bars and all
eleven project checks pass. Not signed off: the lookup bound stands in signoff/pending.** The RTL of 5a63017 refuses a MIG_DST write behind a command held outside a
full command queue (MIG_DST[31]) instead of hanging the register port, gives no register ack while
mclk is in reset, closes INJECT in the cycle after its use, and grants a walk's recall records in
part so that a walk presents min(N, TRACKER_DEPTH) snoops before any answer (design review, rows
B1 to B4; interface specification, sections Page migration, Registers, Register port and each
reset, Credits and round trips). The testbench checks refused_commands, accesses_across_mclk_reset,
inject_used_once and walk_round_trips fail on release 1.1's RTL and pass on the head's.

The first layout of the mends (run 064) passed sign-off but placed 60.2% of the core, over the
project's 60.0% bound, and its controller extraction stopped at an inverter pair on scan_en.
Three changes followed (run 065 and 066 records): the scan enable trees are built at their fanout
of 32 (549 buffers, 1,057 before), synthesis runs at high effort, and the ECO stage holds the SRAM
inputs to the project's 10 ps hold margin; the controller extraction follows inverter pairs.
Run 067, `make signoff SIGNOFF_RECORD=--record` in a clean clone of 7ee81a8, built that layout
and ended SIGNOFF PASS (29 passed) with worst setup +29.3 ps and hold +12.4 ps, and all eleven
project checks passing; it renewed runs/signoff.csv and runs/clock_tree.csv. The ECO stage
(flow/eco_check.tcl, flow/eco_repair.tcl) repairs this layout: it added or resized 1,461, 251 and
266 cells in func, shift and capture for the SRAM hold. Release 1.1 carries the four defects that
the head mends.

The table gives each target with the figures of release 1.1 (run 062, whose layout, timing, clock,
IR and size figures equal run 061's) and of release 1.2 (run 067, which release run 068 repeated figure for figure). The report lines are in the
records of runs 061, 062, 067 and 068. Release 1.0's figures are in the README at 0c36c26.

| Target (requirements) | Limit | Release 1.1 (runs 061 and 062) | Release 1.2 (runs 067 and 068) | Check |
|---|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | worst +52.5 ps (func and capture at SS), +62.9 ps in shift; 66 of 66 items pass | worst +29.3 ps (func and capture at SS), +206.8 ps in shift; 66 of 66 items pass | sign-off slack |
| Hold at SS, TT and FF, every mode | slack >= 0 | worst at FF: +11.6 ps func, +11.6 ps shift, +9.0 ps capture | worst at FF: +12.4 ps in every mode | sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc, every exception with its reason (the plan's constraints section) | the same constraints | sign-off sdc, constrained, exceptions |
| mclk and lclk skew, func and capture, SS TT FF | 80 ps | mclk 64.7 / 60.5 / 59.3 ps, lclk 42.8 / 35.4 / 32.5 ps (SS / TT / FF), SRAM clock pins included; 5.3 ps under the project's 70 ps aim at SS | mclk 58.0 / 57.0 / 57.9 ps, lclk 48.3 / 43.0 / 41.8 ps; 12.0 ps under the aim | make check-clocks |
| mclk and lclk insertion from the clock pin, controller included | 350 ps | mclk func 295.4 / 237.6 / 207.7 ps, capture 327.2 / 261.8 / 227.6 ps; lclk func 179.4 / 135.5 / 112.8 ps, capture 211.2 / 159.6 / 132.7 ps; 2.8 ps under the project's 330 ps aim at SS | mclk func 294.8 / 235.5 / 205.4 ps, capture 327.0 / 259.9 / 225.5 ps; lclk func 184.2 / 142.6 / 122.0 ps, capture 216.0 / 166.8 / 142.0 ps; 3.0 ps under the aim | make check-clocks |
| SRAM hold at FF, typical-only views | 10 ps beyond the derate (the plan's own margin) | 14.9 ps; SRAM clocks 30.7 ps ahead of the register mean at SS | 24.2 ps after the ECO stage (4.4 ps before it); SRAM clocks 32.3 ps ahead | make check-sram-hold |
| SLVT share of cells | at most 32% | 4.8% (4,208 of 87,232 cells) | 3.6% (3,185 of 89,490) | make check-slvt |
| Starting utilization and outline | 52%, 1.6:1, fixed at RTL freeze | core 282.96 x 177.12 um (1.598:1), die 287.28 x 181.44 um = 52,124 um2 against the goal of 52,130 um2; the frozen netlist filled 51.9%; placed 59.9% with the placement's buffers | the same outline; placed 59.95% against the project's 60.0% bound | make check-floorplan, sign-off goals |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | clear | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | passed | sign-off routing |
| Static IR drop per rail | 2% | VDD 1.59% (11.1 mV), VSS 1.60% (11.2 mV), with the specification's bump array as feed points (756 a net) and the specification's macro powers | VDD 1.63% (11.4 mV), VSS 1.61% (11.3 mV) | sign-off ir |
| Power, workload at TT | (an estimate, no limit) | 165.10 mW (run 062) | 165.26 mW | sign-off power |
| DRC and LVS | no error beyond a stock block's | passed (LVS traced without device extraction, as the kit has no deck) | passed | sign-off drc and lvs |
| Scan | 8 chains within 10%, a pattern through each | 2,123 to 2,124 flops a chain; every chain checked on the final netlist, no bit wrong | 2,123 to 2,124 flops a chain; no bit wrong | make check-floorplan, make scan-sim-final |
| Controller simulation | two pulses per capture, none in shift | passes on the RTL and on both controllers of the final netlist | passes | make occ-sim, make occ-sim-netlist |
| No unknown control output after reset | four-state run | passes | passes | make x-sim |
| Coverage and mutants | 90% of lines and branches; mutant bars | passed; 10, 11 and 105 set aside by sign-off's rule and redrawn, no survivor (run 062) | passed: 99.69% of lines, 98.81% of branches, 29 of 30 mutants and 20 of 20 control mutants caught; survivor 16, a reset bypass's select inverter, judged unobservable but not proved (run 067) | sign-off coverage and mutants |
| Timing models | every port path within 5 ps of flat timing | worst difference 2.3 ps | worst difference 1.98 ps | make check-model |
| Uncached page copy | at most 128 mclk cycles | 128 at every seed from 1 to 16 (run 059) | 128 at every seed from 1 to 16, each run passing (the bench of 880a7ed, the workload run of make bench with +seed=N) | sign-off bench and goals, +test=workload |
| Lookup, FIFO read to result | 5 mclk cycles | **5 in workload and collide (0%); 6 in order and latency (4.85% and 3.98%) on the testbench of 3bf2806**; the walk set's turn not measured again | **5 in workload and collide (0%); 6 in order and latency (4.78% and 3.98%)** at seed 1 on the RTL of 5a63017 | make bench (seed 1); pending row lookup-latency |
| Size | planned 57,500 synthesized cells (the locked limits) | 68,682 synthesized, 77,752 placed, 87,232 routed (taps, fill and decap not counted) | 69,023 synthesized, 77,774 placed, 89,490 routed | sign-off size; cell counts of the placed and final DEF |
| Hold buffers | (no limit) | 5,208 after the tree, 1,201 after global routing, 1,522 in the shift and capture repairs, 451 in the ECO stage | 1,461, 251 and 266 cells added or resized by the ECO stage's SRAM hold repair in func, shift and capture; the earlier stages were not tallied | flow logs |

signoff/pending holds the misses that sign-off does not judge, each with its figure and cause. At
the head it holds one row:

- lookup-latency: one SRAM port takes at most one writing lookup every two cycles, so a run of
  writing requests to other sets of one bank is held in L1 for 1 cycle a request (lookup 6
  cycles), and 3 with a walk set's turn (8 cycles). Three designs of the start rules were built
  and measured over eight seeds (runs/lookup_sweep.txt, `make lookup-sweep`): the rules of RTL
  freeze (7 cycles, 8 with a walk set's turn, 14.89% of collide's lookups over five), follows
  added (collide 0.11%, still 7), and the adopted rules (6 and 8 cycles). The plan derives the
  bound from the port bandwidth (section Port bandwidth and the lookup bound).

Closed since release 1.1 (runs 064 to 067):

- The four RTL defects of release 1.1 (design review, rows B1 to B4), each with a testbench check
  that fails on release 1.1's RTL.
- The placed utilization of the mends' first layout (60.2%, run 064): the scan enable trees at
  their fanout and high-effort synthesis bring it to 59.95%.
- The controller simulation on the final netlist (occ-sim-netlist), which stopped where timing
  repair had put an inverter pair on scan_en.
- SRAM hold at FF on the new layout (4.4 ps before the ECO stage, 24.2 ps after).

Open:

- The lookup-latency row above.
- Mutant 16 of run 067's draw survives: u_cfg_mreset_sync's select inverter with its input stuck
  at 0. It differs from the design only in test mode with mclk_rst_n low and the synchronizer's
  release flop high, which the asynchronous clear rules out, so no test can see it; this rests on
  reading the RTL and was not proved.
- Placed utilization stands 0.05 points under the project's bound, so a small growth of the RTL
  takes it over again.
- The SRAM hold margin rests on the ECO stage: before it the layout had 4.4 ps at a write-data pin
  of filter bank 0's upper SRAM, whose clock branch arrives 15.6 ps after its write-buffer
  registers' branch. The ECO's repair overshoots the 12 ps it aims at (24.2 ps).
- Worst setup fell from +52.5 ps (release 1.1) to +29.3 ps; the worst paths run from the tracker's
  grant turn and pool lengths through the bank's record check into L4's row, which the walk-credit
  mend lengthened.
- At the head the bench's twelve runs pass at seed 1 (sign-off's), the workload at seeds 1 to 16
  and the reset runs at seeds 1 to 300 (900 of 900); the other runs were not run at other seeds.
- The page copy change's weak points (run 059): a write-back gets a free cycle only while a fill
  waits, and otherwise holds the drain for a few cycles after waiting 16, which was seen only on
  the last page of a run; the workload has no write-back at four of sixteen seeds; the unit bench's
  span check has 7 cycles of slack; the bench-fails case for it fails the top-level run only on a
  liveness time-out, while the unit bench catches it at once.
- The testbench's tasks still wait on signals other than clocks, and such a wait could lose an
  edge of a static process in the same way as the clock waits did before release 1.1; none was
  seen to.
- Hold at FF keeps 12.4 ps at the head against a flow margin of 2 ps. A margin of 8 ps in the ECO
  stage added 3,176 buffers on run 054's layout and routed them clean (run 056), and is not used.
- DRC ran on 111 of the die's 551 windows in each of three draws on release 1.1 (run 063) and in
  one draw at the head, all passing; how far the draws overlap was not worked out.
- Mutant 30 of the seed-2 draw on release 1.1 (a snoop entry's page match inverted, entry 3) gets
  no check that catches it at the end of the bench (run 063), and three more of that draw were
  judged unobservable without proof (a skid buffer's valid and a filter bank's SRAM write strobe
  without reset, and the command's destination register loaded every cycle). No second draw was
  run at the head.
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
| `make bench-fails` | the testbench on nineteen faulted copies of the RTL, each of which must fail (all did at 3bf2806) |
| `make bench-seeds` | the three reset runs at seeds 1 to 300, listing every run that does not pass (none at 3bf2806) |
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
models committed in views/ are those of run 066's layout, which run 067 rebuilt, and sign-off's
rebuilt check compares them with each fresh build. Release 1.1's are the ones committed at 3bf2806
and release 1.0's those at 0c36c26. doc/integration.rst gives the pins, supplies, clocks, resets,
modes and which view goes with each, with release 1.0's figures and the head's clock figures;
doc/test.rst describes both clock controllers for test integration.

## Release 1.2

Release 1.2 is commit f349f0b: the RTL of 5a63017, the testbench of 083e328, the layout of run
066, the views that `make views` builds from it and the LEF abstract and timing models committed
in views/, which are the same. Its release run is run 068: `make signoff SIGNOFF_RECORD=--release`
in a clean clone of f349f0b rebuilt the layout, ran `signoff run signoff/bime.toml -D
flow=build/flow --out build/signoff/full -j 8 --release` and the eleven project checks, and ended
SIGNOFF PASS with 30 checks passed, the record check within bounds on all 35 figures, and every
project check passing, in 78 minutes. Its figures are run 067's, in the table above. After
f349f0b come documents and run records only. CI (.ci/run with an empty HOME) passed at 7ee81a8,
whose design, flow and views are release 1.2's, in 1,001 s.

Release 1.2 mends four defects of release 1.1 (design review, rows B1 to B4): a register port that
hung when completions were not popped, register acks during an mclk reset, INJECT used by two row
writes, and walk snoops left unused. A MIG_DST write behind a command held outside a full command
queue is now refused and MIG_DST[31] says so (interface specification, sections Page migration and
Registers). It is not signed off, and carries one listed miss, the lookup bound (lookup-latency,
after three designs).

## Release 1.1

Release 1.1 is commit 3bf2806: the RTL of a12da02, the layout of run 061, the views that `make
views` builds from it and the LEF abstract and timing models committed in views/, which are the
same. Its release run is run 062: `make signoff
SIGNOFF_RECORD=--release` in a clean clone of 3bf2806 rebuilt the layout, ran `signoff run
signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8 --release` and the eleven
project checks, and ended SIGNOFF PASS with 30 checks passed, the record check within bounds on all
35 figures, and every project check passing, in 79 minutes. After 3bf2806 the testbench gained
the checks of run 063 (aafde35, 129e144), and the rest are documents and run records. After that came the four
RTL mends and the new layout of runs 064 to 067, which release 1.1 does not carry. CI (.ci/run
with an empty HOME) passed at 3bf2806 in 796 s and at 129e144 in 956 s.

Release 1.1 is not signed off. It carries one listed miss, the lookup bound (lookup-latency, after
three designs).

## Release 1.0

Release 1.0 is commit 0c36c26: the RTL of c711a84, the layout of run 054, the views that `make
views` builds from it and the LEF abstract and timing models committed in views/ there. Its
release run is run 058: `make signoff SIGNOFF_RECORD=--release` in a clean
clone of 0c36c26 rebuilt the layout, ran `signoff run signoff/bime.toml -D flow=build/flow --out
build/signoff/full -j 8 --release` and the eleven project checks, and ended SIGNOFF PASS with 30
checks passed, the record check within bounds on all 35 figures, and every project check passing,
in 103 minutes.

Release 1.0 is not signed off. It carries two listed misses: the lookup bound (lookup-latency,
after three designs) and the page copy at seeds 8 and 9 (page-copy-seeds, 129 cycles against 128).
The page copy is fixed in release 1.1 (run 059), whose release run is run 062. Two earlier starts of release 1.0's run, runs 055 and 057, were lost with their
machine and gave no verdict.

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
