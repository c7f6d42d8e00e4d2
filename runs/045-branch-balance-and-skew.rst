Runs 045 and 046: branch balance after routing, and the true skew
==================================================================

Run 042 left mclk insertion in capture at 339.7 ps at SS, over the 330 ps that the project keeps
for ECOs. We compared each branch's latest register as the tree step estimated it with the same
branch after routing (SPEF of the flow, func at SS), and found three causes.

- The pad guesses in the branch balance were 11, 15 and 19 ps for BUFx2 in SLVT, LVT and RVT. The
  measured delays were 24, 27 and 34 ps, so the first round overshot its target by up to 15 ps,
  and no later round could take a pad back.
- A tap's pad sat ahead of the tap buffer, at the far end of a node net. After routing that net's
  slew doubled, and the tap pads took 45 to 56 ps where the estimate had 34. Tap 2_2 ended 26 ps
  after the latest unpadded branch.
- A clock gate copy of 14 registers spanned about 140 um, since only copies of more than 16
  registers were split by distance. Its leaf tree took 55 ps and ended 14 ps after everything else.

Reading the same report, the skew in make check-clocks turned out to be wrong. The script
subtracted the clock pin's arrival (21 ps at SS) from the latest sink but not from the earliest, so
both the skew and the SRAM advance were 21 ps too small. With the fix, run 042 has 87.7 ps of mclk
skew at SS, over the 80 ps limit, where the check had printed 66.5 ps. The earliest sinks are SRAM
pins, and one SRAM pair ended 20 ps ahead of the others because no pad is shorter than 22 ps.

Fixes, in flow/clock_balance.tcl, flow/clock_tree.tcl, flow/config.mk and scripts/check_clocks.tcl:

- Pad delays start from the measured values and are measured again after each round. A branch
  that ends more than 5 ps past its aim gets its last pad swapped to the next faster Vt.
- A tap's pad goes behind the tap buffer, where the slew is sharp. Gate pads stay ahead of the gate.
- A gate copy is split whenever its registers span more than 80 um, however few they are.
- An SRAM branch may end up to 10 ps past its aim, so that an early pair gets a pad. The advance
  aimed for in the tree step is 30 ps, since after routing the registers come out about 18 ps later
  than estimated and the SRAMs about 14 ps. It gives 38.8 ps at SS.
- check-clocks counts skew between the latest and the earliest sink, both as arrivals.

Run 045 had the first two fixes only: mclk capture 329.0 ps, but skew 92.7 ps by the corrected
count. Run 046 has all of them. Check on run 046 (make check-clocks, the corrected script):

::

    PASS mclk func SS: insertion 294.7 ps (limit 350), skew 66.5 ps (limit 80), registers 39.1 ps, SRAMs 38.8 ps early
    PASS mclk capture SS: insertion 327.1 ps (limit 350), skew 66.5 ps (limit 80), registers 39.1 ps, SRAMs 38.8 ps early
    PASS lclk capture SS: insertion 219.0 ps (limit 350), skew 46.7 ps (limit 80), registers 21.9 ps, SRAMs 35.2 ps early
    PASS sram hold func FF: worst 12.9 ps at u_filter.u_bank3.u_sram_hi.u_macro/wd_in[66] (margin 10 ps)

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Run 042
     - Run 046
   * - mclk insertion, func / capture
     - 307.5 / 339.7 ps
     - 294.7 / 327.1 ps
   * - mclk skew, corrected count (printed before the fix)
     - 87.7 ps (66.5)
     - 66.5 ps
   * - mclk register skew
     - 45.6 ps
     - 39.1 ps
   * - mclk SRAM advance, corrected count
     - 57.2 ps
     - 38.8 ps
   * - lclk skew, corrected count
     - 46.8 ps
     - 46.7 ps
   * - Pad buffers / functional clock gates with copies
     - 102 / 97
     - 92 / 113
   * - Hold buffers after the tree / in the test-mode repairs
     - 5,199 / 1,153
     - 4,966 / 1,069
   * - Hold at the SRAM pins, FF
     - 11.3 ps
     - 12.9 ps

The capture insertion keeps 2.9 ps beyond the 330 ps aim, and the latest branches still come out
5 to 10 ps after the estimate that padded them, so the margin is thin. The 16 copies added by the
split have as few as one register each, and each took two test enable buffers. The split rule and
the balance were judged at SS and FF on the flow's SPEF only; sign-off's run on this layout is
recorded separately.
