Runs 065 and 066: placed utilization under the project's bound, and SRAM hold by ECO
====================================================================================

Run 064's placed design filled 60.2% of the core against the project's 60.0% bound
(scripts/check_floorplan.py). The same flow on the RTL of release 1.1 (a12da02, layout of run 060)
places 59.93%, so the four mends took the design over: 93 um2 more synthesized cell area and 112
um2 more placed. Placed cells by kind, from the placed DEF of the flow at 61d5656:

::

    kind                          cells    area um2
    scan flops (SDFH)             15,632     5,701.8
    inverters                     20,389       962.4   (17,458 from synthesis)
    timing repair (rebuffer*)      4,986       353.7
    taps                           7,539       219.8
    scan enable trees (BUFx4f)     1,124       131.1
    port buffers                   1,600         ~95

The scan enable tree was built by halving each group of loads until it fitted one buffer, which
left about 16 loads on each of 1,024 leaf buffers although the tree's fanout is 32.

Run 065 splits each group into parts that carry their share of the buffers the group needs at a
fanout of 32 (flow/scan_stitch.tcl): 531 leaf buffers and 549 in all, 59 um2 less. Placed
utilization came to 60.03%, still over. The new placement also moved the clock tree: mclk skew at
SS 78.3 ps and capture insertion 334.9 ps, over the project's aims of 70 and 330 ps
(make check-clocks), with the latest register behind a copy of u_copy's read-data gate.

Run 066 adds synthesis at high effort, which synthesis's own note (clock missed by 7% in its
estimate) advises: the netlist has 69,043 cells against 69,394, 30 um2 less area, and an
estimated miss of 59 ps against 70 ps. Placed utilization 59.95%; make check-clocks passes
everywhere (mclk SS skew 58.0 ps, insertion 294.8 ps func and 327.0 ps capture; lclk skew 48.3 ps).
The flow's ECO check read setup +22.5 ps at SS and hold +3.7 ps at FF, but make check-sram-hold
failed: 4.4 ps at FF at a write-data pin of filter bank 0's upper SRAM, against the project's
10 ps margin for typical-only views. That SRAM pair's branch arrives 15.6 ps after the branch of
its write-buffer registers (185.1 against 169.5 ps), and ten pins of bank 0 were under 10 ps.

The ECO stage now checks the SRAM inputs in every mode at both corners against its hold margin
plus the project's 10 ps (FLOW_ECO_SRAM_HOLD_MARGIN), and repairs a mode under it with the SRAMs'
clock pins given that much more hold uncertainty than the constraints give. On run 066's layout
it repaired func, shift and capture (1,461, 251 and 266 cells added or resized, routed with no
violation) and brought the SRAM hold at FF to 24.2 ps and the flow's hold at FF to +13.3 ps, with
setup unchanged. ``signoff run --only slack,electrical`` on that layout: both pass, setup +29.3 ps
and hold +12.4 ps.

The layout of run 066 is the one the flow builds at 11058f0; run 067 is its sign-off.
