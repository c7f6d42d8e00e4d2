Run 062: the release run of release 1.1, make signoff from a clean clone of 3bf2806
=================================================================================

``make signoff SIGNOFF_RECORD=--release`` ran in a fresh clone of 3bf2806. The commit holds the
design and flow of run 061 (the RTL of a12da02, the clock balance of 5ae384f and the views of
4cc8bc5) and two testbench changes, bef1715 and 3bf2806, described below. Synthesis and the flow
rebuilt run 061's layout, the ECO stage again repaired shift hold at FF, make views built every
view, and ``signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8
--release`` and the eleven project checks ran to the end. make signoff exited 0 after 79 minutes
of wall time on 15 cores (4,727 s), against 97 minutes for run 061. An
earlier start of the same run, at bef1715, was stopped after about 20 minutes when the second testbench
change was found, and gave no verdict.

::

    MISS eco shift fast: setup +538.6 ps, hold +1.6 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps) to repair: hold
    PASS eco shift fast: setup +538.6 ps, hold +12.5 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS  rebuilt      10 of 10 items passed, 45 s
    PASS  bench        18 of 18 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 511 s
    PASS  slack        66 of 66 items passed, 840 s
    PASS  power        6 of 6 items passed, 1057 s
    PASS  ir           2 of 2 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1683 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 102638 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1782 s
            note: all: set aside by rule, without proof, and redrawn: 10, 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  exceptions   3 of 3 items passed, 3930 s
    PASS  clocks       24 of 24 items passed, 3930 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS bime: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS scan-sim-final   PASS x-sim        PASS occ-sim      PASS occ-sim-netlist
    PASS check-clocks     PASS check-floorplan  PASS check-slvt  PASS feed-points
    PASS check-lef        PASS check-model  PASS check-sram-hold

The report's release flag is set and no check was left out. The record check compared the 35
figures with runs/signoff.csv of run 061, and every layout, timing, clock, IR and size figure
equals run 061's. Three moved with the testbench: the uncached page took 247 mclk cycles at seed 1
(248), the workload ran 7,372.5 ns (7,357.5 ns), and the workload power is 165.10 mW (165.13 mW).
The rebuilt check found the committed LEF abstract and nine timing models equal to the fresh
build, check-clocks wrote runs/clock_tree.csv unchanged, and the timing model check's worst
difference is 2.3 ps, as in run 061. So the worst slacks by mode and corner, the clock figures and
the cell counts are those of runs/061-signoff-after-page-copy.rst.

Testbench changes in this release
---------------------------------

The reset runs failed at a few seeds, always at seeds other than sign-off's seed 1, and each
cause lay in the testbench.

- At seed 8 of reset_lclk, lclk_rst_n rose at 2437.513 ns, the time of an lclk rising edge. The
  design's synchronizer took that edge with the new level, but the host monitor never ran for it,
  so its count of edges after the release was one short and it reported "north port transfer at
  lclk edge 3 after lclk_rst_n rose". A trap in the compiled simulator's generated code showed
  why: when a task that a delay resumes begins to wait for ``@(negedge lclk)`` in the time step
  in which lclk has just risen, the wait takes lclk's new level as its previous one, and the
  rising edge is lost for every ``always @(posedge lclk)`` process. At seed 228 of reset_mclk
  the trap stopped at 7683.563 ns in the main test process. Since bef1715 each clock monitor
  checks its edge count against the clock's period, which on the old stimulus fails at seed 8
  ("the lclk monitor counted 2423 rising edges where the clock has had 2424"). Since 3bf2806 the
  tasks wait for events that static processes raise at the clock edges, never for an edge
  itself, and the random delay before a reset change ends off every clock edge.
- Three more seeds of reset_mclk (43, 230, 297) failed at a clock edge just after mclk_rst_n fell
  ("north port transfer while a reset holds it", "south port shows a valid or ready while mclk is
  in reset"). They pass since the random delay before a reset change ends off every clock edge;
  the time of their reset change was not traced.
- At seven seeds of reset_mclk the test asserted mclk_rst_n while a MIG_CPL read's caller had not
  yet taken the result, because the register requester's busy flag fell when the handshake
  ended. The reset cleared the expected completions, and the caller then reported "MIG_CPL
  returns page ..., but no remap is waiting to be reported". busy now stays set until the caller
  has the result.

``make bench-seeds`` runs reset_mclk, reset_lclk and reset_cfg at seeds 1 to 300.

.. list-table::
   :header-rows: 1

   * - Testbench
     - reset_mclk
     - reset_lclk
     - reset_cfg
   * - c6ef4aa (run 061's)
     - 290 of 300 (MIG_CPL at 28, 31, 166, 167, 197, 236, 261; a port in reset at 43, 230,
       297)
     - 298 of 300 (edge 3 at seeds 8 and 237)
     - 300 of 300
   * - bef1715
     - 298 of 300 (edge count at 228, 273)
     - 300 of 300
     - 300 of 300
   * - 3bf2806
     - 300 of 300
     - 300 of 300
     - 300 of 300

All twelve runs pass at seeds 1 to 16 at 3bf2806, with the page copy at 128 cycles at each seed,
and the testbench in the four-state simulator and at TRACKER_DEPTH 32 (make bench-four-state,
make bench-depth32) passes every run at seed 1. make bench-fails, with its new case
sync_one_stage (a one-flop synchronizer, which fails reset_lclk at edge 3), saw all nineteen
faulted copies fail. CI (.ci/run with an empty HOME) passed at 3bf2806 in 796 s.

With the new order of random draws between the hosts' falling-edge process and the tasks, seed 1's
traffic changed a little. The lookup figures at seed 1 are a maximum of 5 cycles in workload and
collide (0% over five) and 6 in order (4.85% over five, 4.78% before) and latency (3.98%, 4.02%
before).

What was not checked: seeds past 300 of the reset runs and past 16 of the others, DRC on the 440
windows that sign-off did not draw, LVS with device extraction, and the SRAMs beyond their
typical-only views. Other dynamic waits in the testbench, on signals other than clocks, could lose
an edge of a static process in the same way; none of the testbench's static processes was seen
to miss one.
