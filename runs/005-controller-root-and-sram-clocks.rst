Run 005: controllers on their root buffers, SRAM clock buffers, sign-off timing
==============================================================================

Three runs followed run 004, each from synthesis (``make gds``).

* Run 005a hung each controller's cells straight on its clock pin, with the chain of run 004
  taken out. The pin's net then carried 30 fF over the controller's spread cells, behind the
  weak port driver of the constraints, and reached the output mux 175 ps after the edge::

      10   29.8  240.9   72.2   72.2 ^ mclk (in)
       1    2.8   31.7  103.2  175.4 ^ u_occ_mclk.u_out_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

  It was stopped there.
* Run 005b (RTL 5f0c97d, the filter bank's parity ahead of the way select) keeps the root
  buffer that the pin drives and hangs the controller's cells on it, and gives each SRAM
  clock pin a buffer of its own. The mclk register mean fell from about 425 ps to 374 ps at
  SS (flow estimate).
* Run 005c (RTL c71e32b, the replay chosen from registered state) lets an SRAM buffer reach
  a tree net up to 120 um away where none within 60 um is early enough, which the filter
  SRAMs needed, and moves a pin in the later rounds only when it is over 10 ps off.

Clock figures of run 005b on the routed and extracted design (``make check-clocks``, func
at SS; the run was stopped before the other sessions):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
     - Register skew (ps)
     - SRAMs ahead of registers (ps)
   * - mclk, run 004
     - 418.0
     - 54.0
     - 46.8
     - 9.3
   * - mclk, run 005b
     - 363.7
     - 81.7
     - 21.9
     - 27.7
   * - lclk, run 004
     - 376.6
     - 38.0
     - 31.2
     - 15.9
   * - lclk, run 005b
     - 313.4
     - 72.9
     - 20.8
     - 40.7

In run 005b three filter SRAMs still came 20 to 31 ps after the register mean, which made
the skew; in run 005c every SRAM pin but two lies 24 to 52 ps ahead by the flow's estimate
(bank 0's low SRAM 66 ps, bank 2's high SRAM 6 ps). mclk insertion stays 14 ps over the
350 ps target at SS: the tree has eight levels below the controller, and the tree builder
reports that a skew bound of 30 ps leaves it no reserve (CTS-0911 suggests 55 ps).

Sign-off timing of run 005b
---------------------------

``signoff run signoff/bime.toml --only slack,electrical`` on run 005b (18 minutes on the
loaded machine) passed setup in every mode and corner (worst +51.6 ps) and every electrical
item, and failed hold in shift and capture::

    fail hold/shift/SS: -0.14663 ns (at least 0), u_regs.payload_wdata[3]$_DFFE_PP_/QN to
         u_regs.access_wdata[3]$_DFFE_PP_/D; 87 of 45044 endpoints miss, by 7.993 ns in all
    fail hold/shift/FF: -0.11128 ns (at least 0), u_regs.payload_wdata[2]$_DFFE_PP_/QN to
         u_regs.access_wdata[2]$_DFFE_PP_/D; 118 of 45044 endpoints miss, by 7.628 ns in all
    fail hold/capture/FF: -0.10972 ns (at least 0), scan_lockup_0/Q to
         u_link.u_rsp_fifo.entries[5][3]$_DFFE_PP_/SI; 1 of 31698 endpoints miss

The flow repairs hold in func only. In shift every register runs on scan_clk, so the
register port's crossing from its cfg_clk side to its mclk side becomes a path of one clock,
launched from the short cfg_clk tree and caught about 200 ps later at the end of the mclk
tree. In capture the lockup latch on the cfg_clk tree feeds an lclk register, a pair of
clocks that the constraints time together in that mode. Neither path exists for the
functional repair.

Fix
---

``flow/mode_hold.tcl`` repairs hold in shift and in capture, one session each with that
mode's constraints, on the database after the tree and before global routing. The same run
puts the two dirty buffer pairs 0.5 um apart: detailed routing of runs 004 and 005 ended with
two M4 spacing violations where the pairs abut::

    violation type: Metal Spacing
        srcs: inst:u_dirty0.u_macro inst:u_dirty2.u_macro
        bbox = (128.4060, 135.0400) - (136.5660, 135.0720) on Layer M4
