Runs 051 to 053: the layout with four-row write buffers, and the clock balance's aim
==================================================================================

Run 051 laid out the RTL of the new start rules (c711a84) with the flow of run 046. Synthesis gave
68,606 cells and 17,086 registers, 11,093 cells and 2,192 flops more than the frozen netlist, all in
the filter banks, on the same outline. The mclk taps' free branches grew from 509 to 646 registers
each, and the latest tap came out 9 ps later at the tree step (289.2 ps against 280.3 ps). Sign-off's
slack check passed in every mode and corner (setup +32.0 ps, hold +3.2 ps), but the capture
insertion missed the 330 ps aim:

::

    MISS mclk capture SS: insertion 331.5 ps (limit 350), skew 61.2 ps (limit 80), registers 39.0 ps, SRAMs 34.2 ps early

A probe of the routed branches showed why. The latest registers were not on a tap but on clock
gate copies of u_copy that the balance had padded up to the latest branch, and up to its 5 ps
tolerance past it. After routing those branches ended 8 to 28 ps later than the tree step's estimate
(taps 9 to 43 ps), so the padded copies (up to 321.1 ps at the flops) overtook the latest tap
(311.5 ps). The routed excess varies from branch to branch and cannot be padded away, but the
overshoot can: runs 052 and 053 restarted from the tree with the balance's tolerance and aim as
flow variables.

.. list-table::
   :header-rows: 1

   * - Run
     - Balance of register branches
     - mclk insertion, capture SS
     - mclk skew, SS
   * - 051
     - up to the latest branch, 5 ps past it allowed
     - 331.5 ps (aim 330)
     - 61.2 ps
   * - 052
     - up to the latest branch, never past it
     - 328.0 ps
     - 72.3 ps (aim 70)
   * - 053
     - up to 6 ps under the latest branch, never past it
     - 322.5 ps
     - 68.2 ps

Run 053's settings are the flow's defaults now (411a88b). Its checks, on the flow's SPEF:

::

    PASS mclk capture SS: insertion 322.5 ps (limit 350), skew 68.2 ps (limit 80), registers 40.0 ps, SRAMs 41.8 ps early
    PASS lclk capture SS: insertion 205.5 ps (limit 350), skew 42.0 ps (limit 80), registers 32.2 ps, SRAMs 24.5 ps early
    PASS sram hold func FF: worst 15.0 ps at u_filter.u_bank3.u_sram_hi.u_macro/wd_in[5] (margin 10 ps), 2008 of 2264 pins timed
    PASS slvt: 5.4% of the cells are SLVT, limit 32%

All twelve rows of make check-clocks pass, and sign-off's slack and electrical checks passed on run
053 (worst setup +58.6 ps in func at SS, worst hold +4.0 ps in shift at FF). The skew keeps 1.8 ps
beyond its 70 ps aim at SS, where run 046 kept 3.5 ps, and the insertion 7.5 ps beyond its aim,
where run 046 kept 2.9 ps. The SRAMs came out 41.8 ps ahead of the register mean (34.2 ps in run
051), and hold at their pins at FF rose to 15.0 ps.

Timing models and the LEF were written from run 053 (make views-update); the LEF did not change.
Runs 052 and 053 used the same scripts as the committed flow, with the two settings given on make's
command line.
