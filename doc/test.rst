Sheathbill-BIME test notes
==========================

The block is tested through eight scan chains. In test mode every flop outside the synchronizers
shifts on scan_clk, and two on-chip clock controllers, u_occ_mclk and u_occ_lclk (module
bime_occ), turn the fall of scan_en into exactly two pulses of their PLL clock, one PLL period
apart, so that each clock domain is captured at speed. The register port, which runs on cfg_clk in
functional use, is switched to scan_clk by its own clock mux and captures on scan_clk. Layout
figures here are from run 053. The netlist simulations and the sign-off timing quoted here are
those of run 054, the whole sign-off of that layout (make signoff, which rebuilt it exactly), and
the fault runs of the controller testbench were made on the netlist of run 053.

Clock controllers
-----------------

Each controller sits at the root of one fast clock tree. It takes the PLL clock from its pin and
hands the tree either that clock, scan_clk during shift, or the two capture pulses.

.. list-table::
   :header-rows: 1
   :widths: 16 10 38 36

   * - Port
     - Dir
     - u_occ_mclk
     - u_occ_lclk
   * - pll_clk
     - in
     - mclk pin
     - lclk pin
   * - scan_clk
     - in
     - scan_clk pin, through the scan_clk tree
     - scan_clk pin, through the scan_clk tree
   * - scan_en
     - in
     - scan_en pin, through its buffer tree
     - scan_en pin, through its buffer tree
   * - test_mode
     - in
     - test_mode pin
     - test_mode pin
   * - clk_out
     - out
     - Root of the mclk tree (14,910 registers and 20 SRAM clock pins)
     - Root of the lclk tree (1,906 registers and 4 SRAM write clocks)

Inside, scan_en is synchronized to the PLL clock by two flops (u_scan_en_sync). A 4-bit counter
(wait_count), an armed flag and pulse_enable make the capture sequence. Two latch-based clock gates
(ICG cells) pass scan_clk while scan_en is high (u_scan_gate) and the PLL clock while pulse_enable
is high (u_pulse_gate). Their outputs meet in an OR2 (u_test_or), and an AND-OR cell with its own
inverter (u_out_mux) selects the PLL clock or the OR by test_mode. The eight flops of each
controller run on its PLL clock in every mode, have no reset pin and are not on the chains. They
clear themselves synchronously while test_mode is low or the synchronized scan_en is high, so they
need the PLL clock running.

Each controller is fenced beside its clock pin, in a box of 12.96 x 4.32 um at the middle of the
south edge for u_occ_mclk and of the north edge for u_occ_lclk, so that the tree starts at the
edge. The pin drives only the output mux and the pulse gate, and the controller's eight flops hang
on a BUFx4f of their own (clock_controller_mclk, clock_controller_lclk) just outside the box.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Instance
     - Clock pin (run 053)
     - Controller cells (run 053)
   * - u_occ_mclk
     - mclk, M7, x = 143.632 um on the south edge
     - x = 146.50 to 150.12 um, y = 4.05 to 6.48 um, in the box x = 137.16 to 150.12 um,
       y = 2.16 to 6.48 um, with 13.8 um of wire from the pin to the mux, the pulse gate and the
       BUFx4f
   * - u_occ_lclk
     - lclk, M7, x = 143.632 um on the north edge
     - x = 145.75 to 150.12 um, y = 174.96 to 176.85 um, in the box x = 137.16 to 150.12 um,
       y = 174.96 to 179.28 um, with 13.7 um of wire from the pin to the mux, the pulse gate and
       the BUFx4f

The test pins are on the west edge on M4 and M6: scan_en at y = 22.5 um, scan_in[7:0] from 23.1
to 27.6 um, scan_out[7:0] from 28.3 to 32.8 um, test_mode at 33.4 um and scan_clk at 34.1 um
(run 053, unchanged since run 038). Their wires to the controllers are timed as scan_clk paths.

Modes
-----

test_mode is static through a whole test. scan_en then chooses between shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 18 18 34

   * - Mode
     - test_mode
     - scan_en
     - scan_clk
     - PLL clocks
     - Controller output and register port clock
   * - func
     - 0
     - 0
     - held low
     - running
     - PLL clock. The register port runs on cfg_clk
   * - shift
     - 1
     - 1
     - up to 100 MHz
     - running
     - scan_clk. The register port runs on scan_clk
   * - capture
     - 1
     - 0, after a shift
     - may toggle
     - running
     - Two PLL pulses after the fall of scan_en, then low. The register port captures on every
       rising scan_clk edge

Every functional clock gate takes scan_en on its test enable, so in shift every gated register gets
scan_clk. In capture the gates follow their functional enables. In the layout each of the 86 gates
(the RTL's 45 and their copies) reads scan_en through two BUFx2 (RVT) delay buffers of its own
placed beside it, 172 cells in run 053. They add about 30 ps at FF to scan_en at each gate, which
the gate's hold check on its test enable needs in shift, because the gate's clock arrives late
through the tree. The delay is inside the block only, so the tester's scan_en timing below is
unchanged.

Shift
-----

While scan_en is high, u_scan_gate passes scan_clk to the tree. The gate's latch samples scan_en
while scan_clk is low, so scan_en may change at any phase of scan_clk: the first shift edge is the
first rising edge of scan_clk that follows a low phase with scan_en high, and a pulse under way is
never cut. The figure shows a shift starting with scan_en rising while scan_clk is high.

.. figure:: figures/occ_shift.svg

   Start of a shift in the controller testbench (make occ-figures). clk_out follows scan_clk from
   its next rising edge, while the PLL clock keeps running and pulse_enable stays low.

The shift timing that the constraints give the test pins is what the tester must keep.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Rule
     - Value
   * - scan_clk period
     - at least 10 ns (100 MHz), setup uncertainty 300 ps
   * - scan_in and scan_en after a rising scan_clk edge
     - change from 0 to 4.0 ns after it, then hold until the next rising edge
   * - scan_out
     - valid in the last 4.0 ns before the next rising edge
   * - scan_en inside the block
     - reaches every scan flop within the 5.7 ns that the shift timing leaves
   * - PLL clocks
     - running, at least two PLL cycles with scan_en high before the capture, so that the
       controllers arm
   * - Functional inputs
     - held steady, functional outputs ignored

The outside delays count from the mean arrival of scan_clk at the block's scan registers (386 ps
after the scan_clk pin at SS in run 054).

Capture
-------

When scan_en falls, u_scan_gate closes at the end of the scan_clk pulse under way. The controller
then needs two PLL edges to see the fall through its synchronizer, counts eight more and opens
u_pulse_gate for two PLL cycles. The cycle table counts PLL rising edges from the fall of scan_en at
the controller.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - PLL edge
     - What happens
   * - 1
     - The first synchronizer flop takes scan_en low
   * - 2
     - The synchronized scan_en falls, which releases the counter
   * - 3 to 9
     - wait_count counts 1 to 7
   * - 10
     - wait_count reaches 8 and pulse_enable rises. The gate's latch opens in the low phase that
       follows
   * - 11
     - First capture pulse at clk_out (launch)
   * - 12
     - Second capture pulse, one PLL period later (capture). pulse_enable falls and the
       controller disarms
   * - 13 and later
     - No pulse until scan_en has risen and fallen again

If scan_en falls within the setup window of edge 1, the synchronizer may take it one edge later
and every step moves by one edge. The testbench accepts the first pulse on edges 10 to 12.

.. figure:: figures/occ_capture.svg

   A capture in the controller testbench (make occ-figures), with scan_en falling while scan_clk is
   high. The scan_clk pulse under way ends normally, and the two PLL pulses follow on edges 11 and
   12.

The tester keeps these rules for each capture.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Rule
     - Value
   * - scan_en settle time
     - scan_en reaches every scan flop within 5.7 ns, and the first pulse comes at least 10 PLL
       cycles (10 ns at 1.0 GHz) after the fall reaches the controller
   * - Wait before raising scan_en again
     - at least 14 PLL cycles after the fall, so that both pulses have passed and pulse_enable is
       low before the scan gate opens
   * - scan_clk during capture
     - may keep toggling. The controllers ignore it, but each rising edge clocks the register
       port's 237 flops, so the pattern gives it as many capture edges as it needs
   * - PLL frequency
     - up to 1.0 GHz. The pulses come at the PLL period, so a slower PLL gives a slower capture
       with the same sequence
   * - test_mode
     - static. Its mux is not a glitch-free switch, so it changes only while the PLL clocks and
       scan_clk are low or stopped

A controller put into test mode from functional mode, with its PLL clock running, gives no pulse
until a shift arms it. After power-up straight into test mode its flops start at arbitrary values,
so before the first shift it may give up to four PLL pulses, or pass the PLL clock without a stop.
The first shift clears them. The last such pulse comes on the third PLL rising edge after scan_en
rises, or on the fourth if the rise falls in the synchronizer's setup window.

Glitch-free switching
~~~~~~~~~~~~~~~~~~~~~

The controller never switches its output between two running clocks. test_mode selects the output
mux and is static. In test mode the OR sees at most one open gate at a time: the scan gate follows
scan_en, the pulse gate opens only ten PLL edges after scan_en has fallen and has closed again
before the tester raises scan_en. Each gate is a latch-based clock gate that takes its enable only
while its own clock is low, so opening or closing it never shortens a pulse. A synchronizing clock
mux was the alternative, and it could lose the two PLL pulses, pass a scan_clk edge or cut a runt
when scan_en falls with scan_clk high.

Controller simulation
---------------------

``make occ-sim`` runs the controller testbench (tb/occ/bime_occ_tb.sv) on the RTL with the cell
models of tb/cells. ``make occ-sim-netlist`` runs the same testbench on each controller copied out
of the final netlist (scripts/extract_occ.py) with the kit's cell models in zero delay. The PLL
clock runs at 1.0 GHz and scan_clk at 100 MHz, 300 ps off the PLL grid so that every output edge
has one source. The run goes through 200 functional cycles with scan_en moving at random, test
mode, 40 shift and capture pairs with 3 to 22 shift cycles and scan_en changing at a random phase
of scan_clk (half the falls while scan_clk is high), functional mode again, four more pairs and 50
functional cycles. Its checks are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Check
   * - Functional mode
     - Every PLL rising edge passes and no other edge does, whatever scan_en does
   * - Test mode before a shift
     - No pulse at all in 50 PLL cycles
   * - Shift
     - One output pulse for each scan_clk cycle, none missing, none while scan_en was low at the
       preceding low phase, and no PLL pulse
   * - Capture
     - Exactly two PLL pulses within 40 PLL cycles of the fall, the first on PLL edge 10 to 12,
       the second one PLL period after it
   * - Every output edge
     - Comes from exactly one source edge (PLL clock or scan_clk)
   * - Every output phase
     - High and low for at least half a PLL period (500 ps)

Seed 1 gives 44 captures with the first pulse on PLL edge 11 every time and no error, on the RTL and
on both controllers of the run 053 netlist in run 054. ``make occ-sim-netlist-fails`` puts two
faults into copies of each netlist controller, the pulse gate opened by scan_en and the OR turned
into an AND. On both controllers of the run 053 netlist they give 4,444 errors (3,174 of them PLL
pulses during shift) and 713 errors (625 of them missing scan pulses), as on the netlist of run
021. Every one of these runs fails, as it must.

The simulation leaves out cell and wire delays (the netlist runs are in zero delay and the timing
is left to the sign-off timing of each mode), metastability in the synchronizer, a PLL slower than
1.0 GHz, the two controllers running together, and a change of test_mode while a clock runs.

Scan chains
-----------

Eight chains run from scan_in[7:0] to scan_out[7:0]. They are stitched by location after the first
global placement and are within 10% of each other in length. Every element has an inverted output:
ASAP7's scan flop (SDFH) has only QN, and each of the 1,348 chain flops with an asynchronous reset
is a plain DFFASRHQN behind a scan mux, because no ASAP7 scan flop has a reset pin. A chain of odd
length therefore inverts. Where a chain passes from one clock tree to another it goes through a
lockup latch (DLLx1, open while its clock is low) on the clock of the tree it leaves, which holds
the last bit for half a cycle so that the later tree still takes the old bit. The synchronizers,
the reset synchronizers and the controllers' flops (106 flops in all) are not on the chains.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 44 20

   * - Chain
     - Pins
     - Elements
     - Clock trees in shift order
     - scan_out
   * - 0
     - scan_in[0], scan_out[0]
     - 2,122
     - cfg_clk mux (237), lockup latch scan_lockup_0, lclk (1,871), lockup latch scan_lockup_1,
       mclk (14)
     - as shifted in
   * - 2, 4, 6
     - scan_in[k], scan_out[k]
     - 2,122 each
     - mclk
     - as shifted in
   * - 1, 3, 5, 7
     - scan_in[k], scan_out[k]
     - 2,123 each
     - mclk
     - inverted

The figures are those of run 053, read from the stitch's chain record (scan_chains.tsv). The 2,192
flops of the four-row write buffers lengthen every chain against run 046, and the stitch now puts
every lclk flop of the chains into chain 0, so both lockup latches lie in it. A new layout stitches
the chains again, so the lengths, the order and the inversion of each chain come from the chain
record of the layout that is taped out. ``make scan-sim-final`` shifts a pattern through every
chain of the final netlist and checks each bit at scan_out, taking each chain's inversion from the
record. In run 054 it checked 516 bits with none wrong.

Capture across clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In capture each controller counts on its own PLL clock, and mclk and lclk are asynchronous, so the
two pairs of pulses land at no fixed phase to each other. The register port captures on scan_clk,
which is asynchronous to both. Paths inside one domain are launched by the first pulse and
captured by the second, at the PLL period. Paths from one domain into another go through the
block's crossings (Gray pointers into two-flop synchronizers, FIFO words read from flop storage,
four-phase handshakes), and the constraints bound them in capture as in functional mode instead of
timing them at speed. A flop that captures from another domain can therefore take the old or the
new value. The pattern generator must treat such flops as unknown after capture, or hold their
sources steady through the capture. The synchronizers' first stages are off the chains, but the
registers that read FIFO words and handshaken data from another domain are on them.

In shift every tree carries scan_clk, so the same crossings are paths of one clock there, timed
and repaired for hold in the shift mode.

The 20 SRAM macros are not on the chains and hold no known contents after a shift, because their
clocks and enables toggle with the chains. The pattern generator must treat their read data as
unknown. The block has no memory test of its own.

Resets in test mode
-------------------

In test mode each reset synchronizer is bypassed by an AND-OR cell selected by test_mode, so
mclk_rst_n and cfg_rst_n reach the asynchronous resets of their registers directly, and the level
of lclk_rst_n acts directly as the synchronous clear of the north port flops. The tester holds the
three reset pins high through every shift, since a low reset would clear flops in the middle of
the chains. The constraints bound the reset pins to 1 ns with no removal check against the capture
pulses, so a pattern that uses a reset must change it only while no clock pulse is due, for
example between the last shift edge and the fall of scan_en, and keep it steady through the
capture. The controllers have no reset pin and need none.

Top-level testbench checks of the port rules
--------------------------------------------

The top-level testbench (tb/bime_tb.sv, ``make bench``) checks the block at its ports, one run for
each +test=NAME. Five of its checks cover rules of the interface specification on refused migration
commands, register accesses across an mclk reset, the single use of INJECT, a write of INJECT
during that use and the snoop batches of a page walk. Each check is a task at the end of its run,
which leaves the traffic of the cases ahead of it unchanged, and reports every miss through the
testbench's error count. The clocks are the usual ones (mclk and lclk at 1.0 GHz, cfg_clk at
200 MHz), every mc_* ready is high and no other traffic runs.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Run
     - Task
     - Case
     - Pass condition
   * - review
     - refused_commands
     - MIG_SRC and MIG_DST written for 22 uncached pages and free frames, back to back, with a
       MIG_DST read after each write and no MIG_CPL read
     - Every access acknowledged within 2 us. At least one write refused (MIG_DST[31] = 1), since
       the block holds at most 21 commands (8 completions, 4 slots, 8 queued and 1 waiting
       outside the queue). MIG_CPL, read until every taken command has completed, returns the
       taken pages once each, no refused page is copied or reaches mc_remap, and the refused
       commands complete when posted again
   * - reset_mclk
     - accesses_across_mclk_reset
     - 30 accesses, five each of a MIG_DST write, a MIG_SRC write and read, and a MIG_CPL,
       ERR_FLAGS and ERR_PARITY read, with the command queue empty and two completions queued.
       mclk_rst_n falls 0 to 5 ns after reg_req rises and stays low for 40 ns
     - No reg_ack while mclk_rst_n is low, and the ack comes after the sweep. The MIG_DST write
       then runs its migration once, MIG_SRC holds the value written or read before, and
       MIG_CPL and the error registers read 0
   * - errors
     - inject_used_once
     - Host 0 holds lines x and y. INJECT is armed, and host 1's reads of x and y reach the
       filter in consecutive cycles. Host 0 then reads x and y again, and host 1 evicts x. Ten
       rounds each with y in another set of x's bank, in another bank, and in x's set
     - Only x's entry takes bad parity, and INJECT reads 0. ERR_PARITY reads exactly 0, 1, 1
       and 2 after host 1's reads, host 0's read of x, host 0's read of y and host 1's evict of x.
       With y in x's set it reads 1 at all four points
   * - errors
     - inject_rewritten_during_use
     - Host 0 holds lines x and y, which lie in two banks, and INJECT is armed. A second write of
       INJECT = 1 starts while host 1's read shared of x uses the arming, with reg_req rising from
       2 ns after to 2 ns before the read's lk_req transfer in 1 ns steps. Host 1 then reads y,
       host 2 reads x and y, and host 3 reads x, one at a time, with a read of INJECT after each
     - INJECT reads 0 after all four reads. If it read 1 after the race, host 1's read of y
       takes bad parity and ERR_PARITY reads 1 after host 2's read of x and 2 after host 2's
       read of y, otherwise 1 at both. The evicts of x and y add nothing. The window has steps
       with each of the two readings
   * - cached
     - walk_round_trips
     - Walks of four pages whose lines have TRACKER_DEPTH + 1 holders in one bank, twice
       TRACKER_DEPTH in one bank and over the four banks, and 48 in one bank. The hosts answer no
       BISnp until none has come for 3 us, then answer all of them
     - Each batch of BISnp before an answer holds exactly TRACKER_DEPTH, except the last, which
       holds the rest, so a walk of N snoops takes N / TRACKER_DEPTH round trips, rounded up

An access of accesses_across_mclk_reset whose reg_ack has already risen when the reset is due is
not counted, and every kind of access must have at least one counted case.

In inject_used_once with y in x's set, the lookup of y follows the lookup of x. It takes the row
that x's lookup wrote, counts x's bad entry there, and its own row write makes all eight entries
good, so host 0's reads find nothing more. If y's entry took bad parity as well, host 0's reads
would leave ERR_PARITY at 2 and 3. In the other two cases x's entry stays bad until host 1's evict
of x writes its row. Every round evicts its lines before the next one, because an entry left bad
would be counted again when the run releases its lines.

In inject_rewritten_during_use the write reaches mclk in the same cycle as the filter's report of
the use at the 0 ns step. The write then wins over the clear, so INJECT reads 1 and the next row
write must take injection. filter_inject_rewrite_closed of ``make bench-fails`` keeps injection
closed there and fails the run at that step. Each step waits until lclk rises 0.4 to 0.5 ns after
mclk before it plans the read, because lclk drifts against mclk and 1 ns steps at a free phase can
skip that cycle or hit it twice. Each step starts with ERR_PARITY and INJECT written to 0 and
evicts its lines at the end.

In walk_round_trips the holders of one bank are spread one to a line before any line takes
another, and elsewhere each line takes three hosts. The first batch is counted from before the
MIG_SRC write, since the walk can send its first BISnp a few cfg_clk cycles before the MIG_DST
write is acknowledged. Its 3 us of quiet still start after that acknowledge. At TRACKER_DEPTH 32
(``make bench-depth32``) the walks have 33, 64, 64 and 48 holders, and the 64 in one bank need all
four hosts on every line.

What is not covered
-------------------

- There is no ATPG pattern set for the block, so there is no stuck-at or transition-fault coverage
  figure. The chains, the controllers and the constraints of the three modes are what such a set
  would rest on.
- No simulation runs a capture through the whole netlist. scan-sim only shifts, and the controller
  testbench runs one controller alone.
- The controllers' own flops, the synchronizers and the SRAM macros are not on the chains, and
  faults in them are not observed through scan.
- Capture across clock domains is not tested at speed, as described above.
