# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 064](doc/figures/bime_routed.png)

The picture is the routed layout of run 064 (commit bc57e9e, RTL of 5a63017, TRACKER_DEPTH 16), on the outline fixed at RTL freeze: filter SRAMs along the north edge, page buffer SRAMs above the
memory-controller band in the south, the dirty buffer between the filter pairs, the clock
controllers at the middle of the south (mclk) and north (lclk) edges, and the monitor keep-out at
the south-east corner. Release 1.0's layout (run 054) has the same floorplan, and its picture is
the one committed at 0c36c26.

## Status

**Head: four RTL mends after release 1.1, laid out and run through sign-off (run 064); not signed
off, and two project checks fail.** The RTL of 5a63017 refuses a MIG_DST write behind a command
held outside a full command queue (MIG_DST[31]) instead of hanging the register port, gives no
register ack while mclk is in reset, closes INJECT in the cycle after its use, and grants a walk's
recall records in part so that a walk presents min(N, TRACKER_DEPTH) snoops before any answer
(doc/design_review.rst rows B1 to B4; interface specification, Page migration, Registers,
Register port and each reset, Credits and round trips). Run 064 (runs/064-four-mends-signoff.rst),
`make signoff SIGNOFF_RECORD=--record` in a clean clone of bc57e9e, ended SIGNOFF PASS (29 passed)
with worst setup +42.0 ps and hold +4.4 ps, and renewed runs/signoff.csv and runs/clock_tree.csv,
but two project checks failed: check-floorplan (60.2% placed against the project's 60.0% bound,
which also fails CI's placement check) and occ-sim-netlist (the controller extraction stops at a
scan_en port buffer). Both stand in signoff/pending and were not worked on. The layout picture
above is run 064's. The ECO stage (flow/eco_check.tcl, flow/eco_repair.tcl) stays in the flow;
on this layout it repaired nothing, and its repair last ran at 3bf2806 (run 062). The table and
release sections below still give release 1.1's figures; run 064's are in its record. Release
1.1 carries the four defects that the head mends.
## Release 1.1 status

**Released as 1.1; not signed off.** Release 1.1 is commit 3bf2806: the RTL of a12da02, the layout
of run 061 and two testbench changes. Its release run, run 062, `make signoff
SIGNOFF_RECORD=--release` in a clean clone of 3bf2806, ended SIGNOFF PASS with the release bars (30
checks passed, the record check comparing all 35 figures; frozen, antenna, levels and faults not
applicable) and all eleven of the project's checks passing, in 79 minutes
(runs/062-release-1.1.rst). The block is not signed off, because the lookup bound, a target that
sign-off does not judge, stands in signoff/pending. It is missed after three designs of the filter
bank's start rules, which the requirements let the release go past.

Release 1.1 follows release 1.0 (commit 0c36c26, release run 058) with three changes. The page copy
meets 128 cycles at every seed from 1 to 16, since a host write-back now leaves on mc_wr in a cycle
that a waiting fill frees inside the drain (a12da02, run 059; requirements, Function). The clock
balance gives an SRAM branch that no pad fits a slower buffer, which brought mclk's skew back under
the project's aim (5ae384f, run 060). And the testbench no longer fails the reset runs at a few
seeds: those failures came from the testbench's own races, one of them a compiled-simulator fault
that drops a clock edge for the monitors (bef1715, 3bf2806; run 062's record). Run 061, `make
signoff SIGNOFF_RECORD=--record` in a clean clone of 4cc8bc5, renewed runs/signoff.csv for the new
layout, and run 062 rebuilt that layout exactly.

RTL freeze was declared at cb837c3. The RTL changed twice since: at c711a84 for the lookup bound
(requirements, Known risks; runs/050-lookup-start-rules.rst) and at a12da02 for the
page copy.

The table gives each target with the figures of release 1.0 (run 058, whose report equals run
054's but for the workload power) and of release 1.1 (run 062, whose layout, timing, clock, IR and
size figures equal run 061's). The report lines are in runs/058-release.rst,
runs/061-signoff-after-page-copy.rst and runs/062-release-1.1.rst. runs/signoff.csv and
runs/clock_tree.csv hold run 061's figures; at 0c36c26 they hold run 054's.

| Target (requirements) | Limit | Release 1.0 (run 058) | Release 1.1 (runs 061 and 062) | Check |
|---|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | worst +58.6 ps (func and capture at SS), +185.7 ps in shift; 66 of 66 items pass | worst +52.5 ps (func and capture at SS), +62.9 ps in shift; 66 of 66 items pass | sign-off slack |
| Hold at SS, TT and FF, every mode | slack >= 0 | worst at FF: +4.8 ps func, +4.0 ps shift, +4.8 ps capture | worst at FF: +11.6 ps func, +11.6 ps shift, +9.0 ps capture | sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc, every exception with its reason (the plan's constraints section) | the same constraints | sign-off sdc, constrained, exceptions |
| mclk and lclk skew, func and capture, SS TT FF | 80 ps | mclk 68.2 / 64.2 / 66.0 ps, lclk 42.0 / 35.0 / 31.9 ps (SS / TT / FF), SRAM clock pins included; 1.8 ps under the project's 70 ps aim at SS | mclk 64.7 / 60.5 / 59.3 ps, lclk 42.8 / 35.4 / 32.5 ps; 5.3 ps under the aim | make check-clocks |
| mclk and lclk insertion from the clock pin, controller included | 350 ps | mclk func 290.3 / 232.1 / 203.6 ps, capture 322.5 / 256.5 / 223.8 ps; lclk func 173.7 / 132.3 / 110.7 ps, capture 205.5 / 156.5 / 130.8 ps; 7.5 ps under the project's 330 ps aim at SS | mclk func 295.4 / 237.6 / 207.7 ps, capture 327.2 / 261.8 / 227.6 ps; lclk func 179.4 / 135.5 / 112.8 ps, capture 211.2 / 159.6 / 132.7 ps; 2.8 ps under the aim | make check-clocks |
| SRAM hold at FF, typical-only views | 10 ps beyond the derate (the plan's own margin) | 15.0 ps; SRAM clocks 41.8 ps ahead of the register mean at SS | 14.9 ps; SRAM clocks 30.7 ps ahead | make check-sram-hold |
| SLVT share of cells | at most 32% | 5.4% (4,652 of 86,765 cells) | 4.8% (4,208 of 87,232) | make check-slvt |
| Starting utilization and outline | 52%, 1.6:1, fixed at RTL freeze | core 282.96 x 177.12 um (1.598:1), die 287.28 x 181.44 um = 52,124 um2 against the goal of 52,130 um2; the frozen netlist filled 51.9%, the placed one 56% | the same outline; placed 59.9% with the placement's buffers | make check-floorplan, sign-off goals |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | clear | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | passed | sign-off routing |
| Static IR drop per rail | 2% | VDD 1.58% (11.1 mV), VSS 1.61% (11.3 mV), with the specification's bump array as feed points (756 a net) and the specification's macro powers | VDD 1.59% (11.1 mV), VSS 1.60% (11.2 mV) | sign-off ir |
| Power, workload at TT | (an estimate, no limit) | 164.70 mW | 165.10 mW (run 062) | sign-off power |
| DRC and LVS | no error beyond a stock block's | passed (LVS traced without device extraction, as the kit has no deck) | passed | sign-off drc and lvs |
| Scan | 8 chains within 10%, a pattern through each | 2,122 to 2,123 flops a chain; every chain checked on the final netlist, no bit wrong | 2,123 to 2,124 flops a chain; no bit wrong | make check-floorplan, make scan-sim-final |
| Controller simulation | two pulses per capture, none in shift | passes on the RTL and on both controllers of the final netlist | passes | make occ-sim, make occ-sim-netlist |
| No unknown control output after reset | four-state run | passes | passes | make x-sim |
| Coverage and mutants | 90% of lines and branches; mutant bars | passed; survivor 105, a change for a bad opcode that writes nothing, judged equivalent (runs/054-clean-signoff.rst) | passed; 10, 11 and 105 set aside by sign-off's rule and redrawn, no survivor (run 062) | sign-off coverage and mutants |
| Timing models | every port path within 5 ps of flat timing | worst difference 3.3 ps | worst difference 2.3 ps | make check-model |
| Uncached page copy | at most 128 mclk cycles | 128 at seed 1 (sign-off's); 129 at seeds 8 and 9 of 16 | 128 at every seed from 1 to 16 (run 059) | sign-off bench and goals, +test=workload |
| Lookup, FIFO read to result | 5 mclk cycles | **5 in workload and collide (0% over five); 6 in order and latency (4.78% and 4.02% over five); 8 where a walk set takes its turn (murphi, make lookup-sweep)** | **5 in workload and collide (0%); 6 in order and latency (4.85% and 3.98%) on the testbench of 3bf2806**; the walk set's turn not measured again | make bench (seed 1); pending row lookup-latency |
| Size | planned 57,500 synthesized cells (the locked limits) | 68,606 synthesized (57,513 at RTL freeze), 77,549 placed, 86,765 routed (taps, fill and decap not counted) | 68,682 synthesized, 77,752 placed, 87,232 routed | sign-off size; cell counts of the placed and final DEF |
| Hold buffers | (no limit) | 5,484 after the tree, 1,024 after global routing, 1,608 in the shift and capture repairs, none in the ECO stage | 5,208, 1,201, 1,522, and 451 in the ECO stage (shift at FF was +1.6 ps against the 2 ps margin) | flow logs |

signoff/pending holds the misses that sign-off does not judge, each with its figure and cause. In
release 1.1 it holds one row:

- lookup-latency: one SRAM port takes at most one writing lookup every two cycles, so a run of
  writing requests to other sets of one bank is held in L1 for 1 cycle a request (lookup 6
  cycles), and 3 with a walk set's turn (8 cycles). Three designs of the start rules were built
  and measured over eight seeds (runs/lookup_sweep.txt, `make lookup-sweep`): the rules of RTL
  freeze (7 cycles, 8 with a walk set's turn, 14.89% of collide's lookups over five), follows
  added (collide 0.11%, still 7), and the adopted rules (6 and 8 cycles). The plan derives the
  bound from the port bandwidth (section Port bandwidth and the lookup bound).

At 0c36c26, and so in release 1.0, a second row stood:

- page-copy-seeds: 129 cycles a page at seeds 8 and 9, where a host write-back on mc_wr held the
  drain and delayed the last remap of the measured span by 4 cycles. The change of a12da02 gives
  128 at every seed from 1 to 16 (run 059), and the row was removed at b6b9366.

Closed in this round (runs 055 to 063):

- The release runs of release 1.0 (run 058) and release 1.1 (run 062), each from a clean clone,
  with every check and bar passing.
- The reset runs' failures at a few seeds (run 062's record). At 3bf2806 reset_mclk, reset_lclk and
  reset_cfg pass at every seed from 1 to 300 (`make bench-seeds`), against 290, 298 and 300 before.
  The causes were the testbench's own: a reset change at the time of a clock edge, a register
  requester that reported idle before its caller had the result, and a compiled-simulator fault
  in which a task that starts to wait for a falling clock edge just after the clock rose makes
  every `always @(posedge)` monitor miss that rising edge. Tasks now wait for events raised at
  the clock edges, and each clock monitor checks its edge count against the clock's period.
- Four survivors of a second draw of mutants (sign-off with `--seed 2`, run 063), which had left
  25 of 30 caught on release 1.1's testbench, under the 85% bar. New checks after the release
  (aafde35, 129e144) catch them: the south ports after an mclk release, a capture sweep in test
  mode, merges beside write-backs with a slow mc_wr, and a request short of credits in each place
  of the wait queue. The draw now catches 28 of 30.
- The page copy at 128 cycles at all sixteen workload seeds (run 059). A write-back now leaves on
  mc_wr in a cycle that a waiting fill frees inside the drain, and waits at most 24 cycles, which
  the interface specification now states. The unit bench checks each page's drain against the one
  before and the write-back's wait, and a new `make bench-fails` case lets a write-back in beside
  a drain line.
- The clock skew on the new placement (run 060): an SRAM pair that no pad fits takes its buffer in
  LVT, which took mclk's skew at SS from 71.8 to 64.7 ps.
- An ECO stage on the routed database (`make flow-eco`, run 056), which times each mode at SS and
  FF against its margins and repairs a mode that misses them, with incremental routing. In run 061
  it repaired shift at FF (+1.6 ps against the 2 ps margin) with 451 buffers.

Open:

- The lookup-latency row above.
- Release 1.0 goes past the page copy miss of 0c36c26 with one attempt at a fix, which came after
  its release run, not after three missed attempts as the requirements ask. Release 1.1 carries
  the fix.
- The page copy change's weak points (run 059): a write-back gets a free cycle only while a fill
  waits, and otherwise holds the drain for a few cycles after waiting 16, which was seen only on
  the last page of a run; the workload has no write-back at four of sixteen seeds; the unit bench's
  span check has 7 cycles of slack; the new bench-fails case fails the top-level run only on a
  liveness time-out, while the unit bench catches it at once.
- The reset runs are checked at seeds 1 to 300 and the other runs at seeds 1 to 16 only. The
  testbench's tasks still wait on signals other than clocks, and such a wait could lose an edge of
  a static process in the same way as the clock waits did; none was seen to.
- Seed 1's traffic changed with the testbench (run 062): the uncached page takes 247 cycles (248),
  and the lookup shares over five cycles moved by up to 0.07 points.
- Clock margins in release 1.1: capture insertion is 2.8 ps under the 330 ps aim, the taps and leaf
  segments take 221.5 ps against their joint budget of 215 ps, and the register spread is 43.8 ps.
  The SRAM buffer's Vt rule does not weigh hold at the SRAM pins: on the layout of 0c36c26 it left
  the SRAM hold at FF 0.8 ps above the 10 ps margin (run 060).
- Hold at FF keeps 9.0 ps in release 1.1 and 4.0 ps in release 1.0 against a flow margin of 2 ps.
  In run 061 the flow read hold up to 2.2 ps above sign-off, so that margin is thin (the plan, ECO
  on the routed database). A margin of 8 ps in the ECO stage added 3,176 buffers on run 054's
  layout and routed them clean (run 056), and is not used.
- DRC ran on 111 of the die's 551 windows in each of three draws (release run and seeds 2 and 3,
  run 063), all passing; how far the draws overlap was not worked out.
- Mutant 30 of the seed-2 draw (a snoop entry's page match inverted, entry 3) survives at the
  head. A repeat of M6 that moves A's recall through the snoop entries caught it while it ran
  right after M6, but there it changed the traffic of the later murphi cases so that the
  bench-fails case filter_follow_needs_room passed; at the end of the run it no longer reaches
  entry 3 (run 063).
- Three mutants of the seed-2 draw survive and get no check, because by our reading of the RTL they
  change nothing at the ports (run 063): a skid buffer's valid and a filter bank's SRAM write
  strobe without reset, and the command's destination register loaded every cycle. None was
  proved equivalent, and a third draw was not run. Release 1.1's testbench (3bf2806) does not hold
  the new checks; they are on the head.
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
models committed in views/ are those of run 060's layout, which runs 061 and 062 rebuilt, and
sign-off's rebuilt check compares them with each fresh build; they are release 1.1's. Release
1.0's are the ones committed at 0c36c26 (from run 053). doc/integration.rst gives the pins,
supplies, clocks, resets, modes and which view goes with each, with release 1.0's figures and
release 1.1's clock figures; doc/test.rst describes both clock controllers for test integration.

## Release 1.1

Release 1.1 is commit 3bf2806: the RTL of a12da02, the layout of run 061, the views that `make
views` builds from it and the LEF abstract and timing models committed in views/, which are the
same. Its release run is run 062 (runs/062-release-1.1.rst): `make signoff
SIGNOFF_RECORD=--release` in a clean clone of 3bf2806 rebuilt the layout, ran `signoff run
signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8 --release` and the eleven
project checks, and ended SIGNOFF PASS with 30 checks passed, the record check within bounds on all
35 figures, and every project check passing, in 79 minutes. After 3bf2806 the testbench gained
the checks of run 063 (aafde35, 129e144), and the rest are documents and run records. The design, flow and
views at the head are release 1.1's, and the head has had no release run of its own. CI (.ci/run
with an empty HOME) passed at 3bf2806 in 796 s and at 129e144 in 956 s.

Release 1.1 is not signed off. It carries one listed miss, the lookup bound (lookup-latency, after
three designs).

## Release 1.0

Release 1.0 is commit 0c36c26: the RTL of c711a84, the layout of run 054, the views that `make
views` builds from it and the LEF abstract and timing models committed in views/ there. Its
release run is run 058 (runs/058-release.rst): `make signoff SIGNOFF_RECORD=--release` in a clean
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
