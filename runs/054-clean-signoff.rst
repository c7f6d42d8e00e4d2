Run 054: make signoff from a clean clone, layout of run 053
===========================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of e0ce29b (RTL of c711a84 with the
four-row write buffers, the flow of 411a88b). Synthesis and the flow rebuilt the layout of run 053
bit for bit (the same 6_final.def) in 6 minutes, make views built every view in 11, and the whole
sign-off and the eleven project checks ran to the end. make signoff exited 0 after 151 minutes of
wall time on 15 cores, of which the sign-off run took 134; its timing audit at SS ran from its
28th minute to its end. This run's runs/signoff.csv and runs/clock_tree.csv are the committed
ones.

::

    PASS  rebuilt      10 of 10 items passed, 77 s
    PASS  slack        66 of 66 items passed, 1187 s
    PASS  power        6 of 6 items passed, 1506 s
    PASS  ir           2 of 2 items passed, 2010 s
    PASS  drc          3 of 3 items passed, 3194 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 101281 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3335 s
            note: survivor 96 (control): rtl/bime_filter_bank.sv:498: u_filter.u_bank0.l3_follow stuck at 0 as the condition of 'end else if (l3_follow) begin', in the logic of u_filter.u_bank0.l4_odd
            note: survivor 98 (control): rtl/bime_filter_bank.sv:528: u_filter.u_bank2.follow_ready stuck at 0
            note: survivor 105 (control): rtl/bime_filter_bank.sv:239: 'l4_op == OpEvict' stuck at 1 as the condition of 'end else if (l4_op == OpEvict) begin', in the logic of u_filter.u_bank3.g_effect[3].presence
    PASS  exceptions   3 of 3 items passed, 8044 s
    PASS  clocks       24 of 24 items passed, 8046 s
    PASS  sdc          32 of 32 items passed, 8053 s
    PASS  constrained  26 of 26 items passed, 8055 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS scan-sim-final   PASS x-sim        PASS occ-sim      PASS occ-sim-netlist
    PASS check-clocks     PASS check-floorplan  PASS check-slvt  PASS feed-points
    PASS check-lef        PASS check-model  PASS check-sram-hold

Worst slack by mode and corner, from the same report (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +58.6 / +231.8 / +279.5
     - +33.6 / +21.2 / +4.8
   * - shift
     - +185.7 / +424.2 / +557.6
     - +34.8 / +21.2 / +4.0
   * - capture
     - +58.6 / +228.0 / +276.2
     - +28.8 / +19.9 / +4.8

Before and after, at SS unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 048 (RTL freeze, layout of run 046)
     - Run 054 (four-row write buffers, layout of run 053)
   * - Sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Project checks
     - 11 of 11 pass
     - 11 of 11 pass
   * - Synthesized / placed / routed cells (taps, fill and decap not counted)
     - 57,513 / 65,303 / 73,965
     - 68,606 / 77,549 / 86,765
   * - Registers
     - 14,894
     - 17,086
   * - mclk insertion, capture / skew
     - 327.1 / 66.5 ps
     - 322.5 / 68.2 ps
   * - Worst setup / hold (all modes and corners)
     - +44.5 / +2.6 ps
     - +58.6 / +4.0 ps
   * - SRAM hold at FF (project margin 10 ps)
     - 12.9 ps
     - 15.0 ps
   * - Hold buffers after the tree / in the shift and capture repairs
     - 4,966 / 1,069
     - 5,484 / 1,608
   * - Power (workload, TT)
     - 161.18 mW
     - 164.83 mW
   * - IR drop VDD / VSS
     - 1.57% / 1.59%
     - 1.58% (11.1 mV) / 1.61% (11.3 mV)
   * - Utilization after routing
     - 58%
     - 62%
   * - Timing model check, worst difference
     - 2.3 ps
     - 3.3 ps
   * - Scan chains
     - 8 of 1,848 to 1,849
     - 8 of 2,122 to 2,123, 516 bits checked, 0 wrong

Views (build/views of the clone): GDS 124 MB, SPEF 142 MB a corner, netlists 12 and 14 MB,
Liberty 3.3 to 4.1 MB a model; the rebuilt check found the committed LEF and models equal to these.

Mutants 96 and 98 survived in this run, both on the new follow logic: a follow that takes its
parity flags from the buffer or SRAM instead of the lookup ahead, and bank 2's follow_ready tied to
0. Neither was caught by the testbench of e0ce29b, so b0e8bb0 adds a check for each at the ports
(an evict burst behind a repaired row in the errors run, and same-set requests behind a writing
burst in the latency run), each seen to fail once on a bad case of make bench-fails. Survivor 105
is the former survivor 103, a change for a bad opcode that writes nothing, judged equivalent.

Not run in this session: the release run on this result, and make ci from a clean clone (CI runs
it on landing).
