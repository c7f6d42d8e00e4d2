Run 056: the ECO stage on the routed database
=============================================

The flow had no stage after routing. The last violations we met (scan_en into three gate copies'
test enables, run 038) were clock-gating checks that the layout tool's timer does not report in
shift, so they were fixed in the tree step, and sign-off then found nothing to repair. make
flow-eco now runs after the final database. It times func, shift and capture at the slow and the
fast corner, one session each, on 6_final.odb and the flow's extraction, and repairs a mode that
has an endpoint under the ECO margins or a slew, capacitance or fanout violation. The repair keeps
every other cell where it is, routes the nets of the new and resized cells again incrementally,
writes the result back as the filled database, and the flow then writes the final database, DEF,
extraction and GDS again. The check runs a second time and must pass.

The margins are 0 ps for setup and 2 ps for hold, in the flow's timing. At FF the flow reads hold
1.0 to 1.3 ps above sign-off on the same layout, and setup at SS 10.5 ps below it:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Flow's ECO check
     - Sign-off, run 054
   * - func, setup SS
     - +48.1 ps
     - +58.6 ps
   * - func, hold FF
     - +6.1 ps
     - +4.8 ps
   * - shift, hold FF
     - +5.0 ps
     - +4.0 ps
   * - capture, hold FF
     - +6.1 ps
     - +4.8 ps

On a copy of run 054's database the stage found nothing under the margins and left the database
as routed, in 69 s:

::

    eco: every mode and corner within the margins, database left as routed
    PASS eco func slow: setup +48.1 ps, hold +35.2 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS eco func fast: setup +278.6 ps, hold +6.1 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS eco shift fast: setup +545.8 ps, hold +5.0 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)
    PASS eco capture fast: setup +275.3 ps, hold +6.1 ps, 0 slew, 0 capacitance, 0 fanout (margins setup 0, hold 2 ps)

To see the repair itself work, we ran the stage on the same copy with the hold margin raised to
8 ps (make flow-eco FLOW_ECO_HOLD_MARGIN=8). All three modes missed at FF and were repaired one
after another:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold buffers
     - Nets routed again
     - Hold at FF before
     - Hold at FF after
   * - func
     - 2,366 (111 cells resized)
     - 4,581
     - +6.1 ps
     - +13.9 ps
   * - shift
     - 341
     - 636
     - +5.0 ps
     - +14.0 ps
   * - capture
     - 469
     - 938
     - +6.1 ps
     - +10.7 ps

Detailed routing reported no violation after any of the three rounds, setup did not move (+48.1
ps at SS), and the whole stage took 7.8 minutes with 4 threads. The components in the final DEF
rose from 203,939 to 206,622, fillers included. That database has not been through sign-off, and
the release keeps the layout of run 054, which the stage leaves unchanged at the default margins.

Still open: sign-off reads hold at FF as +4.0 ps in shift and +4.8 ps in func and capture. A chip
that times the block flat, with its own clock arrival at the pin, can read a block's hold a few
picoseconds worse than the block alone. A margin of 8 ps would give about 10 ps at sign-off for
about 3,200 buffers, but it changes the layout, so it needs the whole sign-off again and is left
for the next release.
