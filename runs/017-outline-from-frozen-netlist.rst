Run 017: outline from the frozen netlist (not kept)
===================================================

The outline was derived from the first synthesis (26,396 um2 at TRACKER_DEPTH 32). The netlist
of the RTL to be frozen has 26,017 um2 (57,513 cells of 8,589 um2 and 20 macros of 17,429 um2),
which fills the present core of 285.01 x 177.12 um to 51.5%. Run 017 derived the outline from it
instead: a core of 282.96 x 177.12 um (51.9%, 1.598:1) and a die of 287.28 x 181.44 um, with the
M9 straps and the feed points moved with the die's centre.

Placement and the floorplan check passed (``core 282.96 x 177.12 um, synthesized 51.9%, placed
56.5%``, chains of 1,848 and 1,849 flops), but the tree came out a level deeper on one branch::

    MISS mclk capture SS: insertion 367.9 ps (limit 350), skew 59.4 ps (limit 80), registers 45.9 ps
    PASS mclk func SS: insertion 335.8 ps (limit 350)

A step that moved late leaf buffers up a level, judged with placement parasitics, found none to
move: the spread appears only after routing. The outline of run 016 was kept. What this run shows
is that the insertion margin in capture (14 ps in run 016) depends on how the tree builder
clusters a given placement.
