Runs 069 and 070: layout of the INJECT mend, and gate nodes in the mclk tree
============================================================================

The RTL of 1f2fde7 closes injection only in the two cycles before the register file clears
INJECT, so a write of INJECT at the edge of that clear leaves it armed for the next row write.
Release 1.2 kept a flag of the use in the filter that cleared only while INJECT was 0, and a write
at that edge left INJECT reading 1 with injection closed to every later lookup. The testbench check
inject_rewritten_during_use (30328b7) fails on the old RTL at seeds 1 to 24 and passes on the new.

Run 069 is ``make gds`` of the flow at f98a17d on the new RTL. Synthesis gave 69,090 cells (69,023
before), placement filled 59.944% of the core against the project's 60.0% bound, and the ECO stage
repaired the SRAM inputs as before. The flow's checks after it read setup +18.5 ps at SS and hold
+13.7 ps at FF. make check-clocks failed on one figure:

::

    MISS mclk capture SS: insertion 335.2 ps (limit 350), skew 64.9 ps (limit 80), registers 45.6 ps, SRAMs 33.2 ps early
    SEGMENTS mclk capture SS (ps, measured / budget at SS): controller 71.3 / 75, trunk 33.5 / 40, taps 186.0 / 135, leaf 44.4 / 80, sram 220.1 / 215
    LATEST mclk capture SS: u_copy.pb_wdata[257]$_DFF_P_/CLK behind u_copy.g_wdata[4].u_wdata_gate.u_icg

The project keeps 20 ps of the 350 ps limit in hand at SS, so 335.2 ps fails. We traced the
latest branches at SS on the routed database. The page buffer's write-data and line gates lie
along the south edge, 80 to 150 um from every node, and the tree step hung their feeders on the
node that its estimate found earliest, which counts 2 ps for each load already on a node and so
sent some of them to a node 150 um away (g_wdata[4]'s feeder on the north-east node). Routed, the
node nets with those wires took 36 to 41 ps in the node cell and up to 45 ps more to the far
feeders. Gate branches ended 25 to 35 ps after their placement estimate where taps ended 8 to 16
ps after theirs, so the padded gate branches overshot the latest tap:

.. list-table::
   :header-rows: 1

   * - Branch at SS, func (ps at the sink)
     - Estimate at the tree step
     - Routed
   * - g_wdata[4] gate, one 22 ps pad, feeder 150 um from its node
     - 293.6
     - 325.0
   * - line_low gate, unpadded, feeder 146 um from its node
     - 286.1
     - 321.1
   * - tap 2_15, the latest tap, unpadded
     - 300.4
     - 316.0

Run 070 keeps the netlist and changes the tree's top (0de16b8): gate groups that no node reaches
within 90 um hang on gate nodes of their own on the root, one for each cluster no wider than
100 um, which gives three for mclk. The root carries seven loads instead of four and ends about
5 ps later, and the far gates' feeders arrive 20 to 30 ps earlier. With padded branches still
aimed 6 ps under the latest, capture insertion came to 326.6 ps and flow setup +16.7 ps. The
latest sinks were then unpadded taps, so the aim went to 10 ps, which gave the figures below. A
second run from the floorplan on repeated that DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 069
     - Run 070
   * - mclk capture insertion at SS (aim 330 ps)
     - 335.2 ps
     - 325.4 ps
   * - mclk skew at SS (aim 70 ps)
     - 64.9 ps
     - 62.0 ps
   * - Taps segment of the latest register (budget 135 ps)
     - 186.0 ps, behind a gate
     - 122.0 ps, tap 2_0
   * - Flow setup at SS / hold at FF
     - +18.5 / +13.7 ps
     - +41.7 / +13.4 ps
   * - Flow SRAM hold at FF after the ECO stage
     - 23.6 ps
     - 14.9 ps

Run 070's leaf segment is 93.4 ps against its 80 ps budget, since the latest tap's pad counts
there. The budget by segment is a guide and not checked. Sign-off of this layout is run 071.
