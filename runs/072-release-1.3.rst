Run 072: release run of release 1.3
===================================

``make signoff SIGNOFF_RECORD=--release`` ran in a clean clone of b41bea9: the RTL of 1f2fde7, the
testbench of 30328b7, the flow of 0de16b8 and the views and records of runs 070 and 071. The flow
rebuilt run 070's layout (the ECO stage's checks read the same figures, SRAM hold 14.8 ps at FF
after its repair). Wall time 81 minutes on this machine.

::

    SIGNOFF PASS bime: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       35 of 35 items passed
    PASS scan-sim-final  PASS x-sim  PASS occ-sim  PASS occ-sim-netlist  PASS check-clocks
    PASS check-floorplan  PASS check-slvt  PASS feed-points  PASS check-lef  PASS check-model
    PASS check-sram-hold

Every figure of the sign-off report equals run 071's: setup +51.4 ps, hold +10.7 ps, power
165.71 mW, IR 1.62%, 69,070 synthesized and 90,303 routed cells, coverage 99.69% of lines and
98.80% of branches, mutants 29 of 30 (survivor 16, as in run 071) and 20 of 20 control. DRC ran
on 111 of the die's 551 windows.

CI (.ci/run with an empty HOME) passed in a clean clone of e5c7dbb, whose design, flow and views
are release 1.3's, in 1,086 s: sign-off's lock, design, bench, coverage and mutants checks pass,
the placed design passes make check-floorplan, the equivalence proof passes and sign-off's early
run on the placed DEF ends partial, with no check failing.
