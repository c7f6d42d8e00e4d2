Run 044: whole sign-off of the final layout
===========================================

The layout of run 042 (the flow of 39e3304, RTL of cb837c3, TRACKER_DEPTH 16) was signed off with
`signoff run signoff/bime.toml -D flow=build/flow42 --out build/signoff/run044 -j 8 --record`,
with the hand-off views built from the same database (make views-update, then the LEF, models,
SDC and SPEF in build/views). The two clean-clone runs of make signoff (039 and 043) rebuilt this
flow's layouts bit for bit but stopped in make views before their sign-off runs, so this run stands
in for theirs on the same layout. runs/signoff.csv still holds run 021's figures.

When the records were committed the run had passed 25 checks and its timing audit (clocks, sdc,
constrained, exceptions), goals and record had not yet reported; its verdict is not part of this
record.

Report lines:

::

    PASS  rebuilt      10 of 10 items passed, 67 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  equiv
    PASS  lvs
    PASS  electrical
    PASS  slack        66 of 66 items passed, 1205 s
            note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  coverage     3 of 3 items passed, 1366 s
    PASS  routing      6 of 6 items passed, 1845 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        6 of 6 items passed, 1991 s
    PASS  gatesim      24 of 24 items passed, 2252 s
    PASS  ir           2 of 2 items passed, 2273 s
            note: static, with ideal supplies: VDD at the 756 points of power.sources; VSS at the 756 points of power.sources
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  mutants      2 of 2 items passed, 3022 s
            note: survivor 103 (control): rtl/bime_filter_bank.sv:231: 'l4_op == OpEvict' stuck at 1

The project's checks on the same layout (make TARGET FLOW_DIR=build/flow42):

::

    PASS scan-sim-final   PASS x-sim         PASS occ-sim        PASS occ-sim-netlist
    FAIL check-clocks     (mclk capture SS: 339.7 ps, over the project's 330 ps aim)
    PASS check-floorplan  PASS check-slvt    PASS feed-points    PASS check-sram-hold
    PASS check-lef        PASS check-model

Before and after, at SS unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 042/044
   * - Die
     - 289.332 x 181.44 um (52,496 um2)
     - 287.28 x 181.44 um (52,124 um2)
   * - Controllers from their clock pins
     - 100 um (mclk), 217 um (lclk)
     - 11.9 um, 13.1 um
   * - mclk insertion, func / capture
     - 304.7 / 336.7 ps
     - 307.5 / 339.7 ps
   * - mclk skew
     - 50.4 ps
     - 66.5 ps
   * - SRAM clock advance (mclk)
     - 10.7 ps
     - 35.9 ps
   * - Hold buffers, tree step / test-mode repairs
     - 6,232 / 147
     - 5,199 / 1,153
   * - Worst hold at FF on an SRAM input pin (make check-sram-hold)
     - 1.3 ps (sign-off)
     - 11.3 ps
   * - Routed cells (taps, fill and decap not counted)
     - 75,013
     - 74,326
   * - SLVT share
     - 4.7%
     - 3.8%
