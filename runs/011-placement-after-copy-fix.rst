Run 011: placement after the page-buffer enable fix
===================================================

Run 010 missed the placement bound on the copy engine's page-buffer enable. Commit cb837c3 looks
the fill row's merged bit up a cycle ahead and clears pb_enable synchronously, so the slot-order
select and the scan mux are off that path. Run 011 is ``make place`` and ``make place-timing``
from a clean clone of cb837c3 (the CI run of that commit), at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS run 010 (ps)
     - WNS run 011 (ps)
     - TNS run 011 (ps)
     - Worst hold run 011 (ps)
   * - func
     - -97.7
     - -28.7
     - -95.6
     - +18.7
   * - shift
     - +158.5
     - +237.0
     - 0
     - +14.5
   * - capture
     - -97.7
     - -28.7
     - -95.6
     - +20.0

The worst path is now the register unit's parity error counter, which adds a bank's count of up
to four and saturates at 16 bits::

    Startpoint: u_regs.parity_amount[0]$_DFF_PN0_
    Endpoint: u_regs.error_count[0][1]$_DFF_PN0_
                             -28.7   slack (VIOLATED)

This is within the -50 ps that placement was to meet. The routed layout and the sign-off figures
of the README are still those of run 008, whose RTL is fcf1c60 and lacks this fix.
