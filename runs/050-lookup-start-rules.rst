Run 050: the filter bank's start rules and the lookup bound
===========================================================

The requirements bound the request path's wait for a lookup at five mclk cycles. At RTL freeze a
bank held a request in L1 for up to 2 cycles when its two-row write buffer had no room, and 3 with a
walk set's turn, so lookups took up to 7 and 8 cycles, and 15.4% of the collide run's lookups took
more than five (seed 1). The plan, section Port bandwidth and the lookup bound, derives why one SRAM
port cannot meet five cycles for a long run of writing requests to other sets of one bank. This run
tried three designs of the start rules against that wait, built as copies of the RTL with knobs
(tests/lookup) and measured with the same testbench over eight seeds.

1. RTL freeze: two rows, the lookup in L2 left out of the room count, walk sets in any start that no
   request wants. The knobs reproduce the lookup histograms of the frozen RTL exactly in all eight
   random runs.
2. Follows: a request right behind a lookup of its own set takes that lookup's row, reads nothing
   and leaves its SRAM cycle to the buffer. A run to one set then costs one port cycle a lookup.
3. Follows, four rows, paced starts and walk sets that keep two rows. Requests count the lookup in
   L2 when they check for room, which spreads the bank's shortfall as one cycle per request instead
   of two cycles every second one.

The bounds of each design were first found by an exhaustive search of one bank's start rules, and
for the adopted one proved again by the Murphi pipeline model (hold 1 cycle for room alone, 3 with a
walk set's turn, walk wait 10 cycles). The third design is the adopted one (c711a84). Its first
version let a walk set that had waited its turn start on the unpaced count; the search found a hold
of 4 cycles for that rule, so the waited walk set now checks room as a request does.

Summary of ``make lookup-sweep`` (runs/lookup_sweep.txt; most cycles where only the write buffer or
a walk set held L1, and share of all lookups over five cycles):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Start rules
     - workload
     - collide
     - order
     - latency
     - random
     - murphi
   * - 1, RTL freeze
     - 7, 0.54%
     - 7, 14.89%
     - 7, 4.51%
     - 7, 0.06%
     - 8, 4.94%
     - 8, 24.21%
   * - 2, follows
     - 7, 0.54%
     - 5, 0.11%
     - 7, 4.08%
     - 7, 0.06%
     - 7, 5.37%
     - 8, 23.25%
   * - 3, adopted
     - 6, 0.11%
     - 5, 0.11%
     - 6, 4.79%
     - 5, 0.00%
     - 6, 5.41%
     - 8, 40.78%

Two partial steps were measured too. Follows with four rows but no pacing gave 7 cycles in order and
random. Follows with pacing on two rows gave 3.02% over five in the workload, against 0.54% at RTL
freeze. The adopted rules hold every run to 6 cycles where no walk set takes a turn, and keep the
8-cycle case only where a walk set's read and write fall on one request (murphi). The price is a
larger share of 6-cycle lookups in runs that stay at the bank's limit, and about 11,000 cells.

With the adopted RTL and the new testbench, ``make bench`` (seed 1, commit 3da72ca) gave:

::

    workload: lookup_count 610, lookup_cycles_max 6, lookup_over_5_percent 0.16
    collide:  lookup_count 928, lookup_cycles_max 5, lookup_over_5_percent 0.00
    lookup: L1 held a request at most 1 cycles for write-buffer room alone and 3 with a walk set's turn

After the register agent's fix (b6e92f9, below) the host traffic at seed 1 differs, and the
workload gives lookup_count 598, lookup_cycles_max 5, lookup_over_5_percent 0.00; the other runs'
lookup figures are unchanged.

The new checks were each seen to fail once (make bench-fails): no follows (caught at the ports in
collide), the unpaced count (probe, latency), a follow that reads the SRAM (reference model), a room
count without L4 (probe, overflow), follows that wait for room (probe, murphi) and a walk set that
keeps its count after its turn (probe, murphi). No port-level check catches the unpaced count; only
the probe does, so sign-off's mutants on that term would survive.

Not met and not found:

- The five-cycle bound stays missed for runs of writing requests to other sets of one bank: 6
  cycles, and 8 with a walk set's turn. It stands in signoff/pending as lookup-latency.
- The workload run failed at seeds 12 to 15 on its check that STATUS shows four busy slots, with
  the rules of RTL freeze and the adopted ones alike (173 cycles a page). The cause was in the
  testbench: its register agent let no command wait behind the four slots. Fixed in b6e92f9; seeds 1
  to 16 pass, with 129 cycles a page at seeds 8 and 9 (pending row page-copy-seeds).
