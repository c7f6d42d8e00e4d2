# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 071](doc/figures/bime_routed.png)

The picture is the routed layout of run 071 (commit 9b55ca0, RTL of 1f2fde7, TRACKER_DEPTH 16), on
the outline fixed at RTL freeze: filter SRAMs along the north edge, page buffer SRAMs above the
memory-controller band in the south, the dirty buffer between the filter pairs, the clock
controllers at the middle of the south (mclk) and north (lclk) edges, and the monitor keep-out at
the south-east corner. Releases 1.0, 1.1 and 1.2 have the same floorplan; their pictures are the
ones committed at 0c36c26, 3bf2806 and f349f0b.

## Status

**Release 1.3 (commit b41bea9): the INJECT mend after release 1.2, laid out once and run through
sign-off (run 071) and a release run (run 072): SIGNOFF PASS with the release bars and all eleven
project checks pass. Not signed off: the lookup bound stands in signoff/pending.** In release 1.2 a second write of INJECT = 1 that reached mclk in the cycle in
which the filter reported a bank's use of the first left INJECT reading 1 with injection closed to
every later lookup. The RTL of 1f2fde7 closes injection only in the two cycles before the
register file clears INJECT, so a 1 written at that edge arms the next row write (design review,
row B5; interface specification, Where requests meet, INJECT and its use). The testbench check
inject_rewritten_during_use fails on release 1.2's RTL and passes on the head's, and `make
bench-fails` holds the old logic as filter_inject_rewrite_closed.

The mend was laid out by a new run of the whole flow from synthesis, not by an ECO on the routed
database, so there is no functional ECO or metal patch to keep. The flow's ECO stage
(flow/eco_check.tcl, flow/eco_repair.tcl) is part of every run and repaired the SRAM inputs of
this layout (1,127, 161 and 172 cells added or resized in func, shift and capture). The first
layout (run 069) missed the project's 330 ps aim for capture insertion at SS (335.2 ps), because
the page buffer's clock gates were fed from nodes up to 150 um away. Gate nodes on the root for
such gates and padded branches aimed 10 ps under the latest brought it to 325.4 ps (run 070,
0de16b8). Run 071, `make signoff SIGNOFF_RECORD=--record` in a clean clone of 9b55ca0, built that
layout and ended SIGNOFF PASS (29 passed) with worst setup +51.4 ps and hold +10.7 ps, and all
eleven project checks passing; it renewed runs/signoff.csv and runs/clock_tree.csv. Release 1.2
carries the INJECT defect.

The table gives each target with the figures of release 1.2 (run 067, which release run 068
repeated figure for figure) and of release 1.3 (run 071, which release run 072 repeated figure
for figure). The report lines are in the records of runs 067, 068, 071 and 072. Release 1.1's figures are in the README at f98a17d, and release 1.0's at
0c36c26.

| Target (requirements) | Limit | Release 1.2 (runs 067 and 068) | Release 1.3 (runs 071 and 072) | Check |
|---|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | worst +29.3 ps (func and capture at SS), +206.8 ps in shift; 66 of 66 items pass | worst +51.4 ps (func and capture at SS), +109.4 ps in shift; 66 of 66 items pass | sign-off slack |
| Hold at SS, TT and FF, every mode | slack >= 0 | worst at FF: +12.4 ps in every mode | worst at FF: +10.7 ps in every mode | sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc, every exception with its reason (the plan's constraints section) | the same constraints | sign-off sdc, constrained, exceptions |
| mclk and lclk skew, func and capture, SS TT FF | 80 ps | mclk 58.0 / 57.0 / 57.9 ps, lclk 48.3 / 43.0 / 41.8 ps (SS / TT / FF), SRAM clock pins included; 12.0 ps under the project's 70 ps aim at SS | mclk 62.0 / 57.9 / 57.0 ps, lclk 48.0 / 42.4 / 40.7 ps; 8.0 ps under the aim | make check-clocks |
| mclk and lclk insertion from the clock pin, controller included | 350 ps | mclk func 294.8 / 235.5 / 205.4 ps, capture 327.0 / 259.9 / 225.5 ps; lclk func 184.2 / 142.6 / 122.0 ps, capture 216.0 / 166.8 / 142.0 ps; 3.0 ps under the project's 330 ps aim at SS | mclk func 293.2 / 232.5 / 201.0 ps, capture 325.4 / 256.9 / 221.2 ps; lclk func 181.6 / 139.7 / 118.5 ps, capture 213.0 / 163.5 / 138.2 ps; 4.6 ps under the aim | make check-clocks |
| SRAM hold at FF, typical-only views | 10 ps beyond the derate (the plan's own margin) | 24.2 ps after the ECO stage (4.4 ps before it); SRAM clocks 32.3 ps ahead of the register mean at SS | 14.8 ps after the ECO stage (10.4 ps before it by the stage's own check); SRAM clocks 33.3 ps ahead | make check-sram-hold |
| SLVT share of cells | at most 32% | 3.6% (3,185 of 89,490 cells) | 5.8% (5,241 of 90,303) | make check-slvt |
| Starting utilization and outline | 52%, 1.6:1, fixed at RTL freeze | core 282.96 x 177.12 um (1.598:1), die 287.28 x 181.44 um = 52,124 um2 against the goal of 52,130 um2; the frozen netlist filled 51.9%; placed 59.95% against the project's 60.0% bound | the same outline; placed 59.944% | make check-floorplan, sign-off goals |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | clear | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | passed | sign-off routing |
| Static IR drop per rail | 2% | VDD 1.63% (11.4 mV), VSS 1.61% (11.3 mV), with the specification's bump array as feed points (756 a net) and the specification's macro powers | VDD 1.59% (11.1 mV), VSS 1.62% (11.4 mV) | sign-off ir |
| Power, workload at TT | (an estimate, no limit) | 165.26 mW | 165.71 mW | sign-off power |
| DRC and LVS | no error beyond a stock block's | passed (LVS traced without device extraction, as the kit has no deck) | passed | sign-off drc and lvs |
| Scan | 8 chains within 10%, a pattern through each | 2,123 to 2,124 flops a chain; every chain checked on the final netlist, no bit wrong | 2,123 to 2,124 flops a chain; no bit wrong | make check-floorplan, make scan-sim-final |
| Controller simulation | two pulses per capture, none in shift | passes on the RTL and on both controllers of the final netlist | passes | make occ-sim, make occ-sim-netlist |
| No unknown control output after reset | four-state run | passes | passes | make x-sim |
| Coverage and mutants | 90% of lines and branches; mutant bars | 99.69% of lines, 98.81% of branches, 29 of 30 mutants and 20 of 20 control mutants caught; survivor 16, a reset bypass's select inverter, judged unobservable but not proved | 99.69% of lines, 98.80% of branches, 29 of 30 and 20 of 20 caught; the same survivor 16 | sign-off coverage and mutants |
| Timing models | every port path within 5 ps of flat timing | worst difference 1.98 ps | worst difference 2.61 ps | make check-model |
| Uncached page copy | at most 128 mclk cycles | 128 at every seed from 1 to 16 (the bench of 880a7ed) | 128 at every seed from 1 to 16, each run passing (the head's bench, the workload run of make bench with +seed=N) | sign-off bench and goals, +test=workload |
| Lookup, FIFO read to result | 5 mclk cycles | **5 in workload and collide (0%); 6 in order and latency (4.78% and 3.98%)** at seed 1 on the RTL of 5a63017 | **the same at seed 1 on the RTL of 1f2fde7** | make bench (seed 1); pending row lookup-latency |
| Size | planned 57,500 synthesized cells (the locked limits) | 69,023 synthesized, 77,774 placed, 89,490 routed (taps, fill and decap not counted) | 69,070 synthesized, 77,864 placed, 90,303 routed | sign-off size; cell counts of the placed and final DEF |
| Hold buffers | (no limit) | 1,461, 251 and 266 cells added or resized by the ECO stage's SRAM hold repair in func, shift and capture; the earlier stages were not tallied | 1,127, 161 and 172 | flow logs |

signoff/pending holds the misses that sign-off does not judge, each with its figure and cause. At
the head it holds one row:

- lookup-latency: one SRAM port takes at most one writing lookup every two cycles, so a run of
  writing requests to other sets of one bank is held in L1 for 1 cycle a request (lookup 6
  cycles), and 3 with a walk set's turn (8 cycles). Three designs of the start rules were built
  and measured over eight seeds (runs/lookup_sweep.txt, `make lookup-sweep`): the rules of RTL
  freeze (7 cycles, 8 with a walk set's turn, 14.89% of collide's lookups over five), follows
  added (collide 0.11%, still 7), and the adopted rules (6 and 8 cycles). The plan derives the
  bound from the port bandwidth (section Port bandwidth and the lookup bound).

Closed since release 1.2 (runs 069 to 071):

- The INJECT defect of release 1.2 (design review, row B5), with a testbench check that fails on
  release 1.2's RTL.
- The capture insertion of the mend's first layout (335.2 ps at SS against the project's 330 ps
  aim, run 069), mended by gate nodes in the mclk tree (325.4 ps).

Open:

- The lookup-latency row above.
- Mutant 16 of the draw survives, as in run 067: u_cfg_mreset_sync's select inverter with its
  input stuck at 0. It differs from the design only in test mode with mclk_rst_n low and the
  synchronizer's release flop high, which the asynchronous clear rules out, so no test can see it;
  this rests on reading the RTL and was not proved.
- Placed utilization stands 0.056 points under the project's bound, so a small growth of the RTL
  takes it over again.
- The SRAM hold margin rests on the ECO stage: before it the layout had 10.4 ps by the stage's own
  check against its 12 ps aim, and 14.8 ps after it.
- The clock aims keep little in hand: capture insertion at SS is 4.6 ps under the project's 330 ps.
  The latest sinks are now unpadded taps, whose routed arrival comes 8 to 16 ps after the tree
  step's estimate, so the next layout can move it by that much.
- inject_rewritten_during_use sweeps 2 ns either side of the hazard at a fixed lclk phase, which
  assumes +period_ns=1.0. An RTL change that moves the INJECT write or the lookup by more than two
  cycles makes the check fail on purpose (its window must show both outcomes), and the window must
  then be centred again.
- At the head the bench's twelve runs pass at seed 1 (sign-off's), the workload at seeds 1 to 16,
  the errors run at seeds 1 to 24 and the reset runs at seeds 1 to 300 (900 of 900); the other
  runs were not run at other seeds.
- The page copy change's weak points (run 059): a write-back gets a free cycle only while a fill
  waits, and otherwise holds the drain for a few cycles after waiting 16, which was seen only on
  the last page of a run; the workload has no write-back at four of sixteen seeds; the unit bench's
  span check has 7 cycles of slack; the bench-fails case for it fails the top-level run only on a
  liveness time-out, while the unit bench catches it at once.
- The testbench's tasks still wait on signals other than clocks, and such a wait could lose an
  edge of a static process in the same way as the clock waits did before release 1.1; none was
  seen to.
- Hold at FF keeps 10.7 ps at the head against a flow margin of 2 ps. A margin of 8 ps in the ECO
  stage added 3,176 buffers on run 054's layout and routed them clean (run 056), and is not used.
- DRC ran on 111 of the die's 551 windows in each of three draws on release 1.1 (run 063) and in
  one draw at each later layout, all passing; how far the draws overlap was not worked out.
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
| `make bench-fails` | the testbench on twenty faulted copies of the RTL, each of which must fail (all twenty did at 30328b7) |
| `make bench-seeds` | the three reset runs at seeds 1 to 300, listing every run that does not pass (none at 30328b7) |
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
models committed in views/ are those of run 070's layout, which run 071 rebuilt, and sign-off's
rebuilt check compares them with each fresh build. Release 1.2's are the ones committed at
f349f0b, release 1.1's those at 3bf2806 and release 1.0's those at 0c36c26. doc/integration.rst gives the pins, supplies, clocks, resets,
modes and which view goes with each, with release 1.0's figures and the head's clock figures;
doc/test.rst describes both clock controllers for test integration.

## Release 1.3

Release 1.3 is commit b41bea9: the RTL of 1f2fde7, the testbench of 30328b7, the flow of 0de16b8,
the layout of run 070, the views that `make views` builds from it and the LEF abstract and timing
models committed in views/, which are the same. Its release run is run 072: `make signoff
SIGNOFF_RECORD=--release` in a clean clone of b41bea9 rebuilt the layout, ran `signoff run
signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8 --release` and the eleven
project checks, and ended SIGNOFF PASS with 30 checks passed, the record check within bounds on
all 35 figures, and every project check passing, in 81 minutes. Its figures are run 071's, in the
table above. After b41bea9 come documents and run records only. CI (.ci/run with an empty HOME)
passed at e5c7dbb, whose design, flow and views are release 1.3's, in 1,086 s.

Release 1.3 mends the INJECT defect of release 1.2 (design review, row B5): a write of INJECT = 1
that reached mclk in the cycle in which the filter reported a use could leave INJECT reading 1
with injection closed. Its mclk tree feeds the clock gates far from every node through gate nodes
of their own. The change was laid out by a new run of the whole flow; no functional ECO or metal
patch was made. It is not signed off, and carries one listed miss, the lookup bound
(lookup-latency, after three designs).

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
after three designs). It also carries the INJECT defect that release 1.3 mends (design review, row
B5): a write of INJECT = 1 in the cycle in which the filter reports a use can leave INJECT reading
1 with injection closed until INJECT is written 0 or mclk reset.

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
