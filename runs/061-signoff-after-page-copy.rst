Run 061: make signoff from a clean clone after the page copy change
===================================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of 4cc8bc5: the RTL of a12da02 (the
page copy write-backs of run 059), the clock balance of 5ae384f (run 060) and the timing models
that make views had written from run 060's layout. Synthesis and the flow rebuilt that layout, the
ECO stage repaired shift hold at FF with 451 buffers, make views built every view, and the whole
sign-off and the eleven project checks ran to the end. make signoff exited 0 after 97 minutes of
wall time on 15 cores. This run's runs/signoff.csv is the committed one, and check-clocks wrote the
runs/clock_tree.csv that run 060 had committed, unchanged.

::

    MISS eco shift fast: setup +538.6 ps, hold +1.6 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps) to repair: hold
    PASS eco shift fast: setup +538.6 ps, hold +12.5 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS  rebuilt      10 of 10 items passed, 54 s
    PASS  bench        18 of 18 items passed, 426 s
    PASS  slack        66 of 66 items passed, 1034 s
    PASS  power        6 of 6 items passed, 1143 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1696 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 102638 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1815 s
            note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  exceptions   3 of 3 items passed, 5055 s
    PASS  clocks       24 of 24 items passed, 5055 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS scan-sim-final   PASS x-sim        PASS occ-sim      PASS occ-sim-netlist
    PASS check-clocks     PASS check-floorplan  PASS check-slvt  PASS feed-points
    PASS check-lef        PASS check-model  PASS check-sram-hold

The first two lines are the ECO stage's check of shift at FF before and after its repair. The
rebuilt check found the committed timing models equal to the fresh build, so the layout of run 060
was rebuilt as it was.

Worst slack by mode and corner, from this run's report (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +52.5 / +231.6 / +272.0
     - +36.7 / +23.3 / +11.6
   * - shift
     - +62.9 / +373.1 / +545.7
     - +36.7 / +23.3 / +11.6
   * - capture
     - +52.5 / +228.0 / +268.9
     - +36.1 / +20.4 / +9.0

Against release 1.0 (run 058, the same figures as run 054):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 058
     - Run 061
   * - Synthesized / placed / routed cells (taps, fill and decap not counted)
     - 68,606 / 77,549 / 86,765
     - 68,682 / 77,752 / 87,232
   * - Registers
     - 17,086
     - 17,095
   * - Worst setup / hold (all modes and corners)
     - +58.6 / +4.0 ps
     - +52.5 / +9.0 ps
   * - mclk insertion in capture / skew at SS
     - 322.5 / 68.2 ps
     - 327.2 / 64.7 ps
   * - SRAM hold at FF (project margin 10 ps)
     - 15.0 ps
     - 14.9 ps
   * - Hold buffers: after the tree, after global routing, shift and capture repairs, ECO stage
     - 5,484, 1,024, 1,608, none
     - 5,208, 1,201, 1,522, 451
   * - Power (workload, TT)
     - 164.70 mW
     - 165.13 mW
   * - IR drop VDD / VSS
     - 1.58% (11.1 mV) / 1.61% (11.3 mV)
     - 1.59% (11.1 mV) / 1.60% (11.2 mV)
   * - Wire length
     - 707,447 um
     - 722,432 um
   * - SLVT cells
     - 5.4%
     - 4.8%
   * - Timing model check, worst difference
     - 3.3 ps
     - 2.3 ps
   * - Page copy, workload, seeds 1 to 16
     - 128, except 129 at seeds 8 and 9
     - 128 at every seed
   * - Surviving mutants
     - 105 (judged equivalent)
     - none (105 set aside by sign-off's rule)

The hold at FF improved because the ECO stage this time had work to do: the new placement left
shift at +1.6 ps in the flow's timer, under the 2 ps margin, and the repair of that mode raised the
flow's hold at FF to +12.5, +12.5 and +11.2 ps. The setup slack at SS lost 6.1 ps, on a path inside
a filter bank's L4 rows. The scan chains hold 2,123 to 2,124 flops, and make scan-sim-final
checked 515 bits through them with none wrong.

This run is not a release run. The head has only the pending row lookup-latency, and its release
run, ``signoff run signoff/bime.toml --release`` on the result of make signoff, has not been run.
What was not checked: DRC on the 440 windows that sign-off did not draw, LVS with device
extraction, the SRAMs beyond their typical-only views, and the page copy at seeds past 16.
