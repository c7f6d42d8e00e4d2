Run 021: whole sign-off excerpts
================================

``signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/final -j 8 --record`` on
the layout of 286d7e2 (RTL of cb837c3, testbench of f9767b9), 79 minutes. The check lines of
the report, the verdict last::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        18 of 18 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        66 of 66 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          32 of 32 items passed
    PASS  constrained  26 of 26 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       33 figures were written to runs/signoff.csv
    SIGNOFF PASS bime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup and hold slack per mode and corner (ns, from report.json)::

    setup/func/SS  0.045152 ns
    hold/func/SS  0.032577 ns
    setup/func/TT  0.21337 ns
    hold/func/TT  0.019904 ns
    setup/func/FF  0.25343 ns
    hold/func/FF  0.001258 ns
    setup/shift/SS  0.16045 ns
    hold/shift/SS  0.023026 ns
    setup/shift/TT  0.43177 ns
    hold/shift/TT  0.015269 ns
    setup/shift/FF  0.58366 ns
    hold/shift/FF  0.001258 ns
    setup/capture/SS  0.045152 ns
    hold/capture/SS  0.032577 ns
    setup/capture/TT  0.20963 ns
    hold/capture/TT  0.019904 ns
    setup/capture/FF  0.25018 ns
    hold/capture/FF  0.001258 ns

Electrical, routing, DRC, LVS and IR items::

    PASS electrical/slew/func/SS: 0 pins over; worst _080416_/A2 0.247 ns (at most 0.32)
    PASS electrical/capacitance/func/SS: 0 pins over; worst _069387_/Y 6.456 fF (at most 23.04)
    PASS electrical/slew/func/TT: 0 pins over; worst _080416_/A2 0.1584 ns (at most 0.32)
    PASS electrical/capacitance/func/TT: 0 pins over; worst _064691_/Y 6.58 fF (at most 23.04)
    PASS electrical/slew/func/FF: 0 pins over; worst scan_en_tree_0_194/A 0.1314 ns (at most 0.32)
    PASS electrical/capacitance/func/FF: 0 pins over; worst _064691_/Y 6.864 fF (at most 23.04)
    PASS electrical/slew/shift/SS: 0 pins over; worst _080416_/A2 0.247 ns (at most 0.32)
    PASS electrical/capacitance/shift/SS: 0 pins over; worst _069387_/Y 6.456 fF (at most 23.04)
    PASS electrical/slew/shift/TT: 0 pins over; worst _080416_/A2 0.1584 ns (at most 0.32)
    PASS electrical/capacitance/shift/TT: 0 pins over; worst _064691_/Y 6.58 fF (at most 23.04)
    PASS electrical/slew/shift/FF: 0 pins over; worst scan_en_tree_0_194/A 0.1314 ns (at most 0.32)
    PASS electrical/capacitance/shift/FF: 0 pins over; worst _064691_/Y 6.864 fF (at most 23.04)
    PASS electrical/slew/capture/SS: 0 pins over; worst _080416_/A2 0.247 ns (at most 0.32)
    PASS electrical/capacitance/capture/SS: 0 pins over; worst _069387_/Y 6.456 fF (at most 23.04)
    PASS electrical/slew/capture/TT: 0 pins over; worst _080416_/A2 0.1584 ns (at most 0.32)
    PASS electrical/capacitance/capture/TT: 0 pins over; worst _064691_/Y 6.58 fF (at most 23.04)
    PASS electrical/slew/capture/FF: 0 pins over; worst scan_en_tree_0_194/A 0.1314 ns (at most 0.32)
    PASS electrical/capacitance/capture/FF: 0 pins over; worst _064691_/Y 6.864 fF (at most 23.04)
    PASS electrical/port_buffers: 0 ports meet logic with no buffer or pad between
    PASS routing/inside: 0 signal nets have a wire or pin wholly outside the die
    PASS routing/opens: 0 of 78328 signal nets open
    PASS routing/rules: 0 violations
    PASS routing/shorts: 0 shorts
    PASS routing/top_layer: 0 nets above M7
    PASS routing/top_supply_layer: 0 nets above M9
    PASS drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    PASS drc/gds/cells: 0 cells differ between the GDS and the database
    PASS drc/deck: ran 258 rules; markers in build/signoff/final/drc/violations.txt
    PASS lvs/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    PASS lvs/gds/cells: 0 cells differ between the GDS and the database
    PASS lvs/wells: 0 n-wells reach no tap (fill every row)
    PASS lvs/devices: 0 shapes on device layers are drawn over the cells
    PASS lvs/ports: 0 of 1623 ports lack their label on their pin
    PASS lvs/shorts: 0 shorts
    PASS lvs/opens: 0 of 78330 nets open
    PASS ir/drop/VDD: 1.6117 % (at most 2), 11.3 mV at u_dirty1.u_macro (156.846, 148.992)
    PASS ir/drop/VSS: 1.5437 % (at most 2), 10.8 mV at u_dirty0.u_macro (132.486, 148.992)

