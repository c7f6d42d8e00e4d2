Run 059: page copy at 128 cycles beside host write-backs
========================================================

The copy unit's page buffer takes one access a cycle. With four slots busy it does 64 drain reads
and 64 fill writes a page, so a page costs 128 cycles, and during a drain mc_wr takes one drain
line every cycle. A write-back of another recall's dirty line needs one cycle of the same mc_wr
skid buffer input. Up to be47ca1 the write-back held drain reads and waited until none was in
flight. That pushed the end of the drain it met back by 4 cycles (73 instead of 69 from the drain
command to drain_done), without changing the rate. The workload run measures from the remap of
page 8 to the remap of page 45 and rounds up, so a write-back inside page 45's drain turns 4736
cycles for 37 pages into 4740, which gives 129 against the 128 cycles of the interface
specification (section Figures for verification). This happened at seeds 8 and 9. A trace of the
copy unit at seed 8 (cycles of the copy unit's own count) shows it:

::

    page 45  drain taken 6311  write-back taken 6328  write-back into mc_wr 6335  drain_done 6384
    workload: 48 pages, remaps 8 to 45 took 4740 mclk cycles
    FIGURE page_cycles 129

Attempt 1 (a12da02)
-------------------

The first attempt makes free mc_wr cycles inside a drain instead of stopping it. After eight drain
reads in a row a waiting fill gets the page buffer for one cycle, so pb_q is empty one cycle in
nine and the page buffer still never idles. A write-back enters the mc_wr skid buffer in any cycle
in which pb_q offers no drain line. A write-back that has found no such cycle after 16 cycles (no
fill waits, or mc_wr stalls) holds drain reads until it has entered, which bounds its wait. The
interface specification gets a row for the write-back (at most 24 mclk cycles with mc_wr_ready
high). The unit bench adds 60 write-backs to its sustained run and checks their latency, their wait
under back-pressure and each page's drain against the one before. A new bench-fails case
(copy_writeback_beside_drain) lets the write-back in beside a drain line.

A steady drain now takes 76 cycles instead of 69, so every remap comes 7 cycles later at the same
rate. At seed 16 a write-back met page 45's drain and went out in a fill's cycle:

::

    page 45  drain taken 6313  write-back taken 6322  write-back into mc_wr 6334  drain_done 6389
    workload: 48 pages, remaps 8 to 45 took 4736 mclk cycles
    FIGURE page_cycles 128

The workload run at seeds 1 to 16 (span of remaps 8 to 45 in mclk cycles). The last two columns
are from attempt 1: write-backs in the run, and the drains of the measured span in which a
write-back had to wait for a free cycle.

.. list-table::
   :header-rows: 1

   * - Seed
     - be47ca1
     - Attempt 1
     - Write-backs
     - Drains met
   * - 1
     - 128 (4736)
     - 128 (4736)
     - 6
     - page 43
   * - 2
     - 128 (4736)
     - 128 (4736)
     - 5
     -
   * - 3
     - 128 (4736)
     - 128 (4736)
     - 0
     -
   * - 4
     - 128 (4736)
     - 128 (4736)
     - 0
     -
   * - 5
     - 128 (4736)
     - 128 (4736)
     - 1
     -
   * - 6
     - 128 (4736)
     - 128 (4736)
     - 1
     - page 30
   * - 7
     - 128 (4736)
     - 128 (4736)
     - 3
     - page 40
   * - 8
     - 129 (4740)
     - 128 (4736)
     - 1
     -
   * - 9
     - 129 (4740)
     - 128 (4736)
     - 0
     -
   * - 10
     - 128 (4736)
     - 128 (4736)
     - 3
     - pages 13, 30, 44
   * - 11
     - 128 (4736)
     - 128 (4736)
     - 0
     -
   * - 12
     - 128 (4736)
     - 128 (4736)
     - 2
     - page 20
   * - 13
     - 128 (4736)
     - 128 (4736)
     - 5
     - page 16
   * - 14
     - 128 (4736)
     - 128 (4736)
     - 4
     - page 30
   * - 15
     - 128 (4736)
     - 128 (4736)
     - 2
     - page 35
   * - 16
     - 128 (4736)
     - 128 (4736)
     - 3
     - pages 24, 45

Each of those drains took 76 cycles, as the drains without a write-back did. The other checks of
attempt 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make bench, seed 1
     - all twelve runs pass (also in the simulator in four states, and at TRACKER_DEPTH 32)
   * - Lookups, workload, seed 1
     - lookup_count 604, lookup_cycles_max 5, lookup_over_5_percent 0.00
   * - Lookups, collide, seed 1
     - lookup_count 928, lookup_cycles_max 5, lookup_over_5_percent 0.00
   * - Unit bench of the copy unit, seeds 1 to 16
     - pass. 4089 cycles for 32 pages and write-backs at most 13 cycles, except seed 11 with 4092
       and 24 (seed 7 and 13 at most 12)
   * - Unit bench with the new checks on be47ca1's copy unit
     - fails, pages drained 132 or 136 cycles after the one before (seeds 1 and 11)
   * - make bench-fails
     - all eighteen cases fail as they must
   * - make datapath-sim
     - the copy, sequencer and link benches pass
   * - verilator --lint-only on the design's files
     - no warnings. With -Wall the same 19 as be47ca1, none in the copy unit's new logic

The new bench-fails case fails the workload run only on a liveness check, because the lost
write-back never completes:

::

    ERROR 26268.259 ns: host 0 request id 51 (op 1, line 0080000ea) has waited 20098 lclk cycles for its completion

The unit bench catches the same fault at once ("write-back ... still waits after 6 other lines
left on mc_wr").

Weak points and what was not checked
------------------------------------

- A write-back only gets a free cycle for nothing while a fill waits. When none waits, it waits
  16 cycles and then stops the drain for 3. This was seen only at page 47, the last of the run and
  outside the span (seeds 7, 13 and 16, drains of 72 cycles against 69), and at the last page of
  the unit bench at seed 11.
- The unit bench's span check has 7 cycles of slack that hide such a loss. Its last page drains
  with no fill waiting and so without yields (4089 cycles for 32 pages instead of 4096), and at
  seed 11 it absorbs the 3 lost cycles (4092).
- The workload run has few write-backs. Seeds 3, 4, 9 and 11 have none, and page 45's drain met one
  only at seed 16, so the figure at most seeds does not exercise the change.
- Over all twelve runs at seeds 1 to 16, reset_lclk fails at seed 8 ("north port transfer at lclk
  edge 3 after lclk_rst_n rose"). be47ca1 shows the same error at seeds 166, 169 and 257 of 1 to
  300, and attempt 1 at 8 and 237. A trace shows lclk_rst_n rising at 2437.513 ns, on an lclk edge
  to the picosecond. The copy unit only moves the run's timing. The synchronizer takes the release
  at that edge while the testbench still counts the edge as in reset, so it counts one edge late.
  The testbench was left unchanged.
- Sign-off and the equivalence check were not run on this change. Its layout is below.

Layout of the change
--------------------

The flow of 0c36c26 laid out the RTL of attempt 1 (make flow-eco, then make check-clocks,
check-sram-hold, check-slvt and check-floorplan, in a build of its own). The RTL adds 9 flops, and
the placement and tree came out different enough to move the figures more than the 9 flops do. The
ECO stage found nothing under its margins. The flow's timer gives, against the layout of run 054
built by the same flow (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Run 054 setup / hold
     - Attempt 1 setup / hold
   * - func, SS
     - +48.1 / +35.2
     - +23.7 / +37.3
   * - func, FF
     - +278.6 / +6.1
     - +250.5 / +8.9
   * - shift, SS
     - +162.2 / +35.2
     - +137.5 / +37.3
   * - shift, FF
     - +545.8 / +5.0
     - +564.8 / +3.0
   * - capture, SS
     - +48.1 / +32.6
     - +23.7 / +37.3
   * - capture, FF
     - +275.3 / +6.1
     - +247.3 / +8.9

The worst setup path at SS now runs inside the request ingest (u_ingest.place_before to
head_line), not through the copy unit, and loses 43 ps to clock skew between its launch and
capture flops. Sign-off's record check allows 2% of the period (20 ps) on the setup slack of run
054, so this layout needs a new record before a release run can pass.

make check-clocks misses the project's skew aim for mclk at SS: 71.8 ps in func and capture,
against 70 ps (limit 80 ps), with 42.0 ps among the registers and the SRAM clock pins 36.5 ps ahead
of the register mean (run 054: 68.2, 40.0 and 41.8 ps). Insertion in capture is 326.1 ps against
the 330 ps aim, and every TT and FF row passes. The SRAM hold at FF is 11.3 ps against the 10 ps
margin (run 054: 15.0 ps), SLVT cells are 4.5% and the floorplan check passes. The final DEF holds
203,609 components (run 054: 203,939).
