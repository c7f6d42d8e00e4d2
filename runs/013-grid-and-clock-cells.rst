Run 013: denser supply meshes and faster controller cells
=========================================================

Run 012 dropped 2.59% on VDD and 2.86% on VSS. Every layer from M5 up has about 0.4 ohm a square,
and the M8 and M9 straps covered only 8% of their layers per net, so most of the drop lay in the
top meshes. Commit 5b1eb33 gives each net 2 um straps every 8 um on M8 and M9 (25% of the layer),
M7 straps every 10.8 um instead of 21.6 um, and feeds each bump at 27 points on the strap under
its pad. It also builds the clock tree against M5's wire figures, swaps the controllers' pulse
gate, OR and output mux to SLVT, and gives the scan inputs 40 ps of extra hold margin in the
shift-mode repair. Run 013 is ``make gds`` and ``make check-clocks`` on 5b1eb33 (RTL of cb837c3).

The controller cells took 23 ps off the capture path, but the tree came out 28 ps slower, so
insertion got worse (figures include the 19 ps of the constraints' driving cell, which
check-clocks counted at the time)::

    MISS mclk func SS: insertion 377.5 ps (limit 350), skew 80.7 ps (limit 80)
    MISS mclk capture SS: insertion 409.9 ps (limit 350), skew 80.7 ps (limit 80)
    MISS lclk capture SS: insertion 351.3 ps (limit 350), skew 48.1 ps (limit 80)

The M5 wire estimate was taken out again in run 014. A ``signoff run --only
slack,electrical,ir,routing`` was started on this layout, but run 014's flow rewrote the layout
files while it ran, so its figures (ir 1.61%, every slack item met) are not attributed to either
run. The grid is judged on run 016, whose layout has the same grid.
