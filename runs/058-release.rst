Run 058: make signoff with the release bars from a clean clone of 0c36c26
=========================================================================

``make signoff SIGNOFF_RECORD=--release`` ran in a fresh clone of 0c36c26, which holds the RTL of
c711a84, the flow of run 054 with the ECO stage after it, and run 054's runs/signoff.csv. Synthesis
and the flow rebuilt run 054's layout (6_final.def of 203,939 components, the same figures in every
check), the ECO stage found nothing under its margins and left the database as routed, make views
built every view, and then ``signoff run signoff/bime.toml -D flow=build/flow --out
build/signoff/full -j 8 --release`` and the eleven project checks ran to the end. make signoff
exited 0 after 103 minutes of wall time on 15 cores. Runs 055 and 057, two earlier starts of the
same release run, were lost when their machine was shut down before they ended.

::

    PASS  rebuilt      10 of 10 items passed, 42 s
    PASS  bench        18 of 18 items passed, 91 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  equiv        6 of 6 items passed, 576 s
    PASS  electrical   19 of 19 items passed, 1036 s
    PASS  slack        66 of 66 items passed, 1042 s
    PASS  power        6 of 6 items passed, 1871 s
    PASS  drc          3 of 3 items passed, 2054 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 101281 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2135 s
    PASS  mutants      2 of 2 items passed, 2223 s
            note: survivor 105 (control): rtl/bime_filter_bank.sv:239: 'l4_op == OpEvict' stuck at 1 as the condition of 'end else if (l4_op == OpEvict) begin', in the logic of u_filter.u_bank3.g_effect[3].presence
    PASS  exceptions   3 of 3 items passed, 5471 s
    PASS  clocks       24 of 24 items passed, 5471 s
    PASS  sdc          32 of 32 items passed, 5476 s
    PASS  constrained  26 of 26 items passed, 5477 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS bime: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS scan-sim-final   PASS x-sim        PASS occ-sim      PASS occ-sim-netlist
    PASS check-clocks     PASS check-floorplan  PASS check-slvt  PASS feed-points
    PASS check-lef        PASS check-model  PASS check-sram-hold

The report's release flag is set and no check was left out. The record check compared all 35
figures with runs/signoff.csv, and every one equals run 054's except the workload power, 164.70 mW
against 164.83 mW. The rebuilt check found the committed LEF abstract and the nine timing models
equal to the fresh build. check-clocks wrote the same runs/clock_tree.csv as run 054.

Worst slack by mode and corner, from this run's report (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +58.6 / +231.8 / +279.5
     - +33.6 / +21.2 / +4.8
   * - shift
     - +185.7 / +424.2 / +557.6
     - +34.8 / +21.2 / +4.0
   * - capture
     - +58.6 / +228.0 / +276.2
     - +28.8 / +19.9 / +4.8

Other figures of the run: static IR drop 1.58% (11.1 mV) on VDD and 1.61% (11.3 mV) on VSS; the
workload's power 164.70 mW at TT; port register skew at most 18.9 ps on mclk and 12.2 ps on lclk
at SS; SRAM hold at FF 15.0 ps against the 10 ps margin; SLVT cells 5.4%; the timing models within
3.3 ps of flat timing on every budgeted port check (make check-model); GDS 124 MB, LEF abstract
258 KB, SPEF 149 MB a corner.

This is the release run of release 1.0. Sign-off does not judge the project's own pending rows,
and two stand at 0c36c26. The lookup bound is missed after three designs of the start rules, which
the requirements let the release go past. The page copy takes 129 cycles at seeds 8 and 9 of 16,
with its cause found and one attempt at a fix (run 059), which meets 128 cycles at every seed on
the RTL but was laid out only after this run and has no sign-off of its own. Release 1.0 carries
that miss without the three missed attempts that the requirements ask before a release goes past
a target. The block is therefore released but not signed off. What was not checked: DRC on the 440 windows that sign-off
did not draw, LVS with device extraction (the kit has no deck), and the SRAMs beyond their
typical-only views and the specification's macro powers.
