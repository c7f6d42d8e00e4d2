Run 068: release run of release 1.2
===================================

``make signoff SIGNOFF_RECORD=--release`` ran in a clean clone of f349f0b: the RTL of 5a63017, the
testbench of 083e328, the flow of 11058f0 and the views and records of runs 066 and 067. The flow
rebuilt run 066's layout (the ECO stage's checks read the same figures, SRAM hold +24.2 ps at FF
after its repair). Wall time 78 minutes on this machine.

::

    SIGNOFF PASS bime: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       35 of 35 items passed
    PASS scan-sim-final  PASS x-sim  PASS occ-sim  PASS occ-sim-netlist  PASS check-clocks
    PASS check-floorplan  PASS check-slvt  PASS feed-points  PASS check-lef  PASS check-model
    PASS check-sram-hold

Every figure equals run 067's: setup +29.3 ps, hold +12.4 ps, power 165.26 mW, IR 1.63%, 69,023
synthesized and 89,490 routed cells, coverage 99.69% of lines and 98.81% of branches, mutants 29
of 30 (survivor 16, as in run 067) and 20 of 20 control. DRC ran on 111 of the die's 551 windows.
