Run 064: make signoff after the four mends of release 1.1
=========================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of bc57e9e: the RTL of 5a63017 (a
MIG_DST write refused behind a command held outside a full queue, no register ack during an mclk
reset, INJECT closed in the cycle after its use, walk records granted in part), the testbench
checks refused_commands, accesses_across_mclk_reset, inject_used_once and walk_round_trips, and the
timing models that make views wrote from the same layout. The flow needed no ECO repair ("every
mode and corner within the margins, database left as routed"). Wall time 64 minutes.

::

    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS scan-sim-final  PASS x-sim  PASS occ-sim  PASS check-clocks  PASS check-slvt
    PASS feed-points  PASS check-lef  PASS check-model  PASS check-sram-hold
    FAIL occ-sim-netlist: extract_occ: u_occ_mclk: net scan_en at A of scan_en_port_buffer crosses
         into the controller from the block's input
    FAIL check-floorplan: MISS utilization: 60.2% placed, over 60.0%

Worst slack (ps), setup SS / TT / FF and hold SS / TT / FF: func +42.0 / +210.0 / +259.0 and
+36.7 / +21.9 / +6.6; shift +199.4 / +454.0 / +591.3 and +36.7 / +18.8 / +4.4; capture +42.0 /
+206.3 / +255.8 and +36.7 / +21.9 / +6.6. The new worst setup paths run from the tracker's grant
turn and pool lengths through the bank's record check into L4's row. Clocks at SS (make
check-clocks): mclk insertion 298.1 ps func, 329.9 ps capture (0.1 ps under the 330 ps aim), skew
67.1 ps; lclk 201.4 and 232.7 ps, skew 47.1 ps. SRAM hold at FF 10.3 ps against the 10 ps margin.
Power 165.18 mW, IR 1.61% (11.3 mV). Cells 69,374 synthesized, 88,639 placed. Coverage 99.7% of
lines and 98.8% of branches, mutants 96.7% and 100% (control).

Open after this run: check-floorplan's placed utilization (60.2% against the project's 60.0%
bound, which also fails CI's placement check), and occ-sim-netlist, whose controller extraction
stops at a port buffer of scan_en in this netlist. Neither was worked on. Bench results on the
RTL of 5a63017 at seed 1: all twelve runs pass, at depth 32 and in four states too; bench-seeds
900 of 900; bench-fails 19 of 19.
