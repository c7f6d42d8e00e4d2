Run 060: mclk skew after the page-copy write-backs
==================================================

The page-copy write-backs (a12da02) add nine flops to u_copy and leave the outline and the flow as
they were. The layout of that RTL (make flow-eco, then make check-clocks) gave 71.8 ps of mclk skew
at SS in func and capture, over the 70 ps aim, where the layout before the change had 68.2 ps:

::

    MISS mclk func SS: insertion 294.3 ps (limit 350), skew 71.8 ps (limit 80), registers 42.0 ps, SRAMs 36.5 ps early
    MISS mclk capture SS: insertion 326.1 ps (limit 350), skew 71.8 ps (limit 80), registers 42.0 ps, SRAMs 36.5 ps early

Cause
-----

We timed every branch below the nodes at SS on the routed layout and the flow's extraction, and
compared it with the tree step's estimate in the balance log. The earliest sink was the SRAM pair
u_copy.u_page2 and u_page3 on sram_clock_mclk_8, at 222.5 ps from the clock pin. That is 7.6 ps
ahead of the next pair and 48.2 ps ahead of the register mean. The tree step had put this branch
11.8 ps under its aim and left it there, because the smallest pad takes 22 ps and an SRAM branch
gets one only when it is at least 12 ps early. Three more pairs were left 8 to 11 ps early in the
same way. The skew is made of 23.6 ps from the register mean to the latest register, 36.5 ps of
mean SRAM advance and 11.7 ps from the SRAM mean to this pair. Before the RTL change the last part
was 4.4 ps.

The latest sink was a register behind u_copy.u_rd_data_skid.u_spare_gate, at 294.3 ps. This gate,
the rd_data_skid head gate and the pb_q gate hang on one gate feeder. The tree step put them
within 2 ps of the padding target (288.2 ps) and did not pad them. After routing they ended about
5 ps later than estimated, while the unpadded taps ended 1 to 14 ps earlier, so they overtook tap
2_7, the latest branch at the tree step. The earliest register sits on tap 2_11 at 252.3 ps. Its
branch was 21.5 ps under the target, just short of the 22 ps pad, so it kept its place. The
register spread of 42.0 ps runs between these two branches. We have no branch figures of the
layout before the RTL change, so which end moved by the 2 ps is not known.

Change
------

In flow/clock_balance.tcl, an SRAM branch that no pad fits now takes its BUFx8 in the next slower
Vt, when it is early by more than half the step. SLVT to LVT adds about 15 ps at SS as routed. This
halves the early side of the window that the 22 ps pad leaves. On this layout five of the ten mclk
pairs took LVT buffers (sram_clock_mclk_0, 4, 5, 7 and 8), one of them in place of a pad. The lclk
pairs were within reach of their aim and kept SLVT.

Results
-------

make check-clocks on the RTL of a12da02, before and after the change (insertion, skew, register
spread and SRAM advance, in ps):

.. list-table::
   :header-rows: 1

   * - Clock, mode, corner
     - Insertion
     - Skew
     - Registers
     - SRAMs early
     - Verdict
   * - mclk func SS
     - 294.3 / 295.4
     - 71.8 / 64.7
     - 42.0 / 43.8
     - 36.5 / 30.7
     - margin / pass
   * - lclk func SS
     - 179.9 / 179.4
     - 42.4 / 42.8
     - 22.6 / 22.9
     - 30.1 / 30.1
     - pass / pass
   * - mclk func TT
     - 236.8 / 237.6
     - 64.6 / 60.5
     - 40.9 / 42.2
     - 30.5 / 27.1
     - pass / pass
   * - lclk func TT
     - 136.0 / 135.5
     - 35.3 / 35.4
     - 17.2 / 17.3
     - 25.8 / 25.8
     - pass / pass
   * - mclk func FF
     - 206.9 / 207.7
     - 61.4 / 59.3
     - 40.5 / 41.6
     - 28.3 / 26.5
     - pass / pass
   * - lclk func FF
     - 113.0 / 112.8
     - 32.3 / 32.5
     - 14.5 / 14.8
     - 24.3 / 24.3
     - pass / pass
   * - mclk capture SS
     - 326.1 / 327.2
     - 71.8 / 64.7
     - 42.0 / 43.8
     - 36.5 / 30.7
     - margin / pass
   * - lclk capture SS
     - 211.7 / 211.2
     - 42.4 / 42.8
     - 22.6 / 22.9
     - 30.1 / 30.1
     - pass / pass
   * - mclk capture TT
     - 260.9 / 261.8
     - 64.6 / 60.5
     - 40.9 / 42.2
     - 30.5 / 27.1
     - pass / pass
   * - lclk capture TT
     - 160.1 / 159.6
     - 35.3 / 35.4
     - 17.2 / 17.3
     - 25.8 / 25.8
     - pass / pass
   * - mclk capture FF
     - 226.9 / 227.6
     - 61.4 / 59.3
     - 40.5 / 41.6
     - 28.3 / 26.5
     - pass / pass
   * - lclk capture FF
     - 133.0 / 132.7
     - 32.3 / 32.5
     - 14.5 / 14.8
     - 24.3 / 24.3
     - pass / pass

The latest mclk register is still behind u_copy.u_rd_data_skid.u_spare_gate. Hold at the SRAM
pins at FF did not fall, although five pairs are clocked later. We did not trace each pin. The
hold repair after the tree works to 15 ps in the flow's timing, and u_page5, on a pair that took
LVT, went from 14.6 to 14.9 ps:

::

    before: PASS sram hold func FF: worst 11.3 ps at u_copy.u_page0.u_macro/addr_in[6] (margin 10 ps), 2008 of 2264 pins timed
    after:  PASS sram hold func FF: worst 14.9 ps at u_copy.u_page5.u_macro/addr_in[0] (margin 10 ps), 2008 of 2264 pins timed

Capture gave the same figures. Before the change the ECO stage found nothing under its margins.
After it, shift missed hold at FF by 0.4 ps, was repaired with 451 cells and 884 nets routed again,
and every mode then passed:

::

    before: PASS eco func slow: setup +23.7 ps, hold +37.3 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    before: PASS eco shift fast: setup +564.8 ps, hold +3.0 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    before: PASS eco capture fast: setup +247.3 ps, hold +8.9 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    after:  PASS eco func slow: setup +43.2 ps, hold +37.5 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    after:  PASS eco func fast: setup +270.5 ps, hold +12.5 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    after:  PASS eco shift fast: setup +538.6 ps, hold +12.5 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    after:  PASS eco capture fast: setup +267.4 ps, hold +11.2 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)

Layout without the RTL change
-----------------------------

We built the RTL of 0c36c26 with the changed balance in a second worktree (make flow-eco, make
check-clocks and make check-sram-hold). Four mclk pairs took LVT buffers (sram_clock_mclk_0, 1, 4
and 8). Every check-clocks row passes. Against run 054, the committed layout of that RTL, mclk at
SS reads as follows (func and capture have the same skew):

.. list-table::
   :header-rows: 1

   * - Figure, mclk at SS
     - Run 054
     - With the change
   * - Insertion, func / capture
     - 290.3 / 322.5 ps
     - 293.3 / 325.3 ps
   * - Skew
     - 68.2 ps
     - 68.6 ps
   * - Register spread
     - 40.0 ps
     - 42.7 ps
   * - SRAMs ahead of the register mean
     - 41.8 ps
     - 35.8 ps

At TT and FF the mclk skew went from 64.2 to 65.7 ps and from 66.0 to 67.5 ps, and every lclk
figure stayed within 0.2 ps. The ECO stage found nothing under its margins on that layout:

::

    PASS eco func slow: setup +84.7 ps, hold +35.2 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS eco func fast: setup +277.6 ps, hold +6.6 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS eco shift fast: setup +545.7 ps, hold +5.1 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS eco capture fast: setup +274.4 ps, hold +5.7 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)

Hold at the SRAM pins at FF fell to 10.8 ps, on a pair that took LVT, where run 053 had 15.0 ps:

::

    PASS sram hold func FF: worst 10.8 ps at u_filter.u_bank2.u_sram_hi.u_macro/wd_in[54] (margin 10 ps), 2008 of 2264 pins timed
    PASS sram hold capture FF: worst 10.8 ps at u_filter.u_bank2.u_sram_hi.u_macro/wd_in[54] (margin 10 ps), 2008 of 2264 pins timed

The change does not break that layout, but it does not help it either. The earlier SRAM pairs
moved towards the others, and the latest registers came out 3.0 ps later, which we have not traced.
The skew there keeps 1.4 ps beyond its aim and the capture insertion 4.7 ps.

Open points
-----------

The capture insertion keeps 2.8 ps beyond its 330 ps aim, and the gates that set it were not
touched. A pair that takes LVT loses hold at its input pins at FF, about 6 ps as routed, and the
rule does not look at that hold. On the layout without the RTL change this left 0.8 ps beyond the
10 ps margin. The taps and leaf segments of the latest register take 221.5 ps against their joint
215 ps, as before the change. The register spread grew to 43.8 ps, which the check does not limit,
and the SRAMs now sit 30.7 ps ahead of the register mean where run 053 had 41.8 ps. Sign-off was
not run on either layout. All figures are from the flow's own extraction.
