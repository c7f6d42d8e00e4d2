Sheathbill-BIME plan
====================

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander with four
hosts and four DDR5-8000 channels, one engine per channel. An inclusive snoop filter records which
hosts hold each line of the channel. To move a 4 KB page, the engine recalls the page's cached lines
with back-invalidate snoops (BISnp), merges the dirty data of the answers (BIRsp), copies the page
and commits the remap to the memory controller. The block is one flat level, ``bime``, on ASAP7 in
SystemVerilog, at 1.0 GHz on mclk and lclk.

What is seen at the ports and registers is specified in the interface specification, which this
plan does not repeat. This plan gives the units, the pipeline, the floorplan, the clocking and the
budgets behind them. Figures marked (estimate) rest on hand arithmetic, on typical-only SRAM views
or on the cell count before first synthesis, and are replaced by measured ones as runs come in.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit (instance)
     - Clock
     - Function
   * - bime_ingest (u_ingest)
     - lclk, mclk
     - lk_req port, 16-entry asynchronous request FIFO, head register with its blocking checks,
       8-entry wait queue with order and reservations
   * - bime_filter (u_filter)
     - mclk
     - Bank select, arbitration of requests and page walks, the four banks u_bank0 to u_bank3
   * - bime_filter_bank
     - mclk
     - 256 sets by 8 ways in two 256x128 SRAMs (u_sram_lo ways 0 to 3, u_sram_hi ways 4 to 7), the
       five-stage lookup, four-row write buffer, forwarding and follows, local credit pool
   * - bime_tracker (u_tracker)
     - mclk
     - TRACKER_DEPTH snoop entries, line and page match, credit pools, dirty data routing
   * - bime_link (u_link)
     - lclk, mclk
     - 16-entry downstream FIFO for completions and snoops, lk_cpl, lk_snp and lk_rsp ports,
       outstanding bit per tag, dirty beat writes, 8-entry response FIFO
   * - bime_copy (u_copy)
     - mclk
     - Page buffer u_page0 to u_page7 (256x64), dirty buffer read side, fill, merge, drain and
       write-back, mc_rd and mc_wr ports
   * - u_dirty0 to u_dirty3
     - lclk write, mclk read
     - Dirty buffer, four 64x64 two-clock SRAMs. Row tag*2+beat, SRAM k holds beat bits 64k+63:64k
   * - bime_seq (u_seq)
     - mclk
     - 8-entry command queue, four page slots, walk requests, page blocking, mc_remap, 8-entry
       completion queue
   * - bime_regs (u_regs)
     - cfg_clk, mclk
     - Register port, posted command and completion queue head on the cfg_clk side, four-phase
       crossings into mclk, register file, STATUS snapshot
   * - bime_occ (u_occ_mclk, u_occ_lclk)
     - PLL clock, scan_clk
     - On-chip clock controller at the root of each fast tree

Every cell that synthesis must not choose sits behind a wrapper: bime_sram_256x128,
bime_sram_256x64, bime_sram_2c_64x64, bime_clock_gate, bime_clock_mux, bime_sync and
bime_reset_sync. The kit's behavioural models of the SRAMs OR their writes and have other ports on
the register file, so the project has its own models with the LEF's pin names.

Lookup pipeline
---------------

A request is read from the request FIFO in order, or replayed from the wait queue ahead of the
FIFO, and takes five mclk cycles to its result when nothing holds it in L1. The SRAM's input and
output registers are inside these five cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - L1
     - Head register. Line match against the tracker (held entries and the recall record that the
       request's bank has not yet handed over), page match against busy slots, and a check for an
       older request to the same line, which holds a wait-queue place wherever it is. The checks are
       made again in every cycle that the request stays in L1. A request that meets one is marked
       and goes on through L2 to L5 without effect, then waits in its place
   * - L2
     - Bank select and the SRAM address register, placed in the bank's macro channel. Reads go
       first, the write buffer writes in cycles without a read
   * - L3
     - SRAM read into the macro's output register. The forwarding select (write buffer rows and
       rows written since this lookup's read) is computed here from registered addresses
   * - L4
     - Tag compare, hit or victim way, new row with NRU and fresh parity on all eight entries, snoop
       count of a request against the bank's own credit pool, and the repeated tracker line match against the
       recall records that the bank made in the three cycles since the lookup left L1. At the end of
       L4 a new row enters the write buffer and a recall record goes to the tracker
   * - L5
     - Completion push into the downstream FIFO, entry into the wait queue, or the walk set's result

Each bank makes one SRAM access a cycle. A lookup that changes the state or presence of its way
places its new row in the bank's four-row write buffer, which writes it in a later cycle without a
read. NRU bits change only in such a row, so a lookup that changes neither state nor presence writes
nothing and leaves NRU alone. Its write would take a port cycle from the next lookup. The write
buffer and every row written after a lookup's SRAM read reach that lookup in L4 through
forwarding, so a same-set update always reaches the next lookup.

A request that starts in the cycle after a lookup of its own set in the same bank is a follow. It
reads nothing, since the row it would read is the row of the lookup ahead, which is in L4 when the
follow is in L3. L3 takes that lookup's new row if it writes and keeps its L4 row otherwise, and the
bank's SRAM writes a buffer row in the cycle that the follow leaves free. A follow therefore needs
no buffer room and starts whenever it reaches L1. Any other request starts only while the rows
left in its write buffer after this cycle's write and the lookups in its L2, L3 and L4 number at
most four. A request that L1 has marked writes nothing, but it still takes its bank's read slot and
counts in this rule. With writing requests to other sets of one bank every cycle, the rule lets
five start in consecutive cycles and then holds each of the next in L1 for 1 cycle, and the bank
runs at one writing lookup every two cycles. Without the lookup in L2 in the count, the rule would
let six start and then hold every second request for 2 cycles. The count is safe without it, since
the cycle after a start writes unless another lookup starts, so the rule with it paces the run and
the shorter hold is its purpose.

A page walk reads one set a cycle in each bank, in starts that no request of the bank wants, and
only while the bank's write buffer keeps two rows for requests (the rows left, L3 and L4 at most
two). While a walk set waits, its bank counts the requests that it starts ahead of the set, and
after 4 of them the set takes the next start for which a request would have room, and no follow
starts in between. The count is of starts, not of cycles, so with write-buffer holds between the
starts a walk set waits at most 10 cycles for its slot. A walk set that takes its turn can hold the
request in L1 for its own start and for its row's write, so a request that meets no wait cause
stays in L1 for at most 3 cycles, and its lookup takes at most 8 cycles from FIFO read to
completion push. The walk set then follows L3 to L5 like a request, frees the page's entry in the
set and allocates one snoop for each holder.

Port bandwidth and the lookup bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request FIFO gives L1 one request a cycle, and in the worst case every one of them goes to the
same bank. That bank has one SRAM access a cycle. A lookup that changes its row needs two, the read
in L2 and the write of its new row, and a walk set needs a read of its own. Changing lookups to
other sets of one bank at the FIFO's rate therefore ask for two port cycles in every cycle, twice
what the bank has. The write buffer only moves writes into later cycles, so its rows can absorb
the start of such a run but not the run. With one port a bank cannot take more than one changing
lookup every two cycles, and the requirement of five cycles cannot hold for every request of a
longer run. A walk set has no cycle of its own either, so when it takes its turn a request waits for
its read and for its write. A second port for writes would remove the first wait, but not the
second, for as long as walk sets and requests share the bank's reads.

What the bank can do is keep the waits short, and spend them only where the bandwidth runs out.
Lookups to one set need not read: a follow takes its row from the lookup ahead and leaves its port
cycle to the buffer, so a run to one set costs one port cycle a lookup and never waits. Four buffer
rows absorb the first five lookups of a run to other sets, which covers the bursts of the workload.
Counting the lookup in L2 spreads the bank's remaining shortfall over the run, one cycle for each
request. Walk sets that keep two rows free leave the buffer's room to requests, and take a request's
start only once they have waited. With these rules the waits are bounded as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Wait
     - In L1, at most
     - Lookup, at most
     - When
   * - Write buffer room
     - 1 cycle
     - 6 cycles
     - In a run of changing lookups to other sets of one bank in consecutive cycles, every lookup
       from the sixth on
   * - Write buffer room and a walk set's turn
     - 3 cycles
     - 8 cycles
     - As above, when a walk set of the same bank takes the start after 4 request starts

An exhaustive search of one bank's start rules (every sequence of request arrivals, follow
chances, writes and walk sets) gives these bounds, a walk set's longest wait of 10 cycles and no
buffer overflow. The Murphi pipeline model and the testbench check them.

As an example, take requests R1 to R8 that each add a sharer to a line of another set of bank 0,
with the FIFO never empty. R1 to R5 start in consecutive cycles. The rows still to be written and
the lookups in L2 to L4 then number five, so R6 waits in L1 for one cycle in which the bank
writes, and so does every request after it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Request
     - FIFO read
     - Cycles in L1
     - Completion push
     - Lookup
   * - R1 to R5
     - 0 to 4
     - 1 each
     - 5 to 9
     - 5 cycles
   * - R6
     - 5
     - 2 (6 and 7)
     - 11
     - 6 cycles
   * - R7
     - 7
     - 2 (8 and 9)
     - 13
     - 6 cycles
   * - R8
     - 9
     - 2 (10 and 11)
     - 15
     - 6 cycles

With the rules of RTL freeze (two rows, L2 left out of the count, walk sets in any free start) R5
waited 2 cycles and every second request after it 2 more, so the lookup took 7 cycles, and 8 with a
walk set's turn.

The testbench's probe (make bench) measures every lookup on the RTL's signals, from the request
FIFO read (u_ingest fifo_read) to the completion push (u_filter cpl_valid). A request that a
recall, a busy slot or an older request to its line sends to the wait queue is counted apart as a
functional wait, since its time follows the event it waits for. Credit waits, a completion that
finds the downstream FIFO full and the downstream FIFO's admission rule stay in the lookup's time.
The probe also fails a run on a hold over the bounds above, on a follow held for room and on a
push into a full write buffer. The figures below come from ``make bench`` with seed 1 at commit
b6e92f9 (RTL of c711a84, TRACKER_DEPTH 16).

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 12 20 34

   * - Run
     - Lookups
     - Most cycles
     - Over 5
     - Functional waits
     - What held the lookups over 5 (one lookup can meet several)
   * - workload
     - 598
     - 5
     - 0.00%
     - 107
     -
   * - collide
     - 928
     - 5
     - 0.00%
     - 1,050
     -
   * - order
     - 1,423
     - 6
     - 4.78%
     - 156
     - Write buffer room, all 68
   * - latency
     - 2,690
     - 6
     - 3.46%
     - 0
     - Write buffer room, all 93
   * - random
     - 3,502
     - 472
     - 6.85%
     - 1,578
     - Downstream FIFO room 228, credits 8, write buffer room 4
   * - murphi
     - 1,085
     - 218
     - 40.55%
     - 40
     - Write buffer room 420, walk set 32, downstream FIFO room 4

Where only the write buffer held L1, no lookup took more than 6 cycles, and with a walk set's turn
no more than 8 (murphi, which drives the pipeline model's worst cases). The longer lookups of
random and murphi waited in L1 while lk_cpl was held back, or for credits, which the interface
specification lists without a bound. The latency run has bursts of writing requests to other sets
of one bank, and order and murphi drive such runs too, so their share over five is the paced rule
at work: each request of a long run waits its one cycle.

The requirement of five cycles is missed for runs of writing requests to other sets of one bank,
and no start rule can meet it there with one SRAM port. Three designs of the start rules were
built and measured, each with the same testbench, over eight seeds (``make lookup-sweep``, which
applies knobs to copies of the RTL; the summary with the generator's commit is in runs/).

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
   * - RTL freeze: two rows, L2 not counted, walk sets in any free start
     - 7, 0.54%
     - 7, 14.89%
     - 7, 4.51%
     - 7, 0.06%
     - 8, 4.94%
     - 8, 24.21%
   * - Follows added
     - 7, 0.54%
     - 5, 0.11%
     - 7, 4.08%
     - 7, 0.06%
     - 7, 5.37%
     - 8, 23.25%
   * - Follows, four rows, paced starts, walk sets keeping two rows (adopted)
     - 6, 0.11%
     - 5, 0.11%
     - 6, 4.79%
     - 5, 0.00%
     - 6, 5.41%
     - 8, 40.78%

Each entry gives the most cycles where only the write buffer or a walk set held L1, and the share of
all lookups over five cycles, whatever held them (collide's 0.11% are credit and downstream waits).
Two partial steps were measured as well: follows and four rows without pacing gave 7 cycles in
order and random, and follows with pacing but two rows gave 3.02% over five in the workload. The
adopted rules give the tightest bound, 6 cycles, in every run without a walk set's turn. Their cost
is the larger share of 6-cycle lookups in runs that stay at the bank's limit (murphi), and 2,176
flops of buffer rows with their muxes, about 11,000 cells.

The workload run failed at seeds 12 to 15 on its check that STATUS shows four busy slots in the
steady state, with the rules of RTL freeze and with the adopted ones alike, and copied a page in
173 cycles there. The testbench's register agent sent the next command only after reading the last
completion, so no command waited behind the four slots, and the check's own STATUS reads then
slowed the agent further. The agent now keeps a command queued (b6e92f9), and every seed from 1 to
16 passes. At seeds 8 and 9 a page then took 129 cycles, because a host write-back held the drain
reads and delayed the last remap of the measured span. Since a12da02 the write-back goes out in a
cycle that a waiting fill leaves free, and every seed gives 128 (run 059).

L4 never stalls. A request that needs more snoops than its bank's pool holds, needs snoops while the
bank's last recall record still waits for the tracker, or meets a line under recall, writes nothing
and goes to the wait queue. A walk set that needs snoops while the bank's last recall record still
waits writes nothing and is tried again. A walk set needs no credits in L4, since its record takes
them from the pool when the tracker grants it. No lookup or walk set needs more than four snoops: a
hit recalls at most three other holders, a victim has at most four, and each set holds at most one
line of a page.

Wait queue and request order
----------------------------

The wait queue has eight places. A request reserves a place when it is read from the FIFO, keeps it
through every replay and releases it when its completion is pushed. The FIFO is read only while a
place is free, so at most eight requests are between FIFO read and completion, and a full queue
holds every host without blocking walks or snoops.

A request enters its place at L5 in four cases: L1 marked it, L4 found its line under recall or too
few credits, L4 issued the request's own snoops, or its completion found the downstream FIFO full.
Each place records which places are older (an age matrix set at FIFO read), which older places hold
a request to the same line, and the cause. A line cause clears when any tracker entry is freed, a
page cause when any slot is freed, and a credit cause once the bank's pool holds four credits. The
oldest waiting request whose cause has cleared, and that has no older request to the same line
anywhere in L1 to L5 or the queue, is replayed through L1 ahead of the FIFO, where its checks are
made again. Requests to one line therefore take effect in FIFO order, which closes the case of an
evict and a read own from one host that a victim recall would otherwise reverse.

Tracker, credits and snoops
---------------------------

Each tracker entry is one BISnp to one host. Its index is the snoop tag, and it owns dirty buffer
rows tag*2 and tag*2+1. An entry records the line, whether it belongs to a page walk (and the slot),
and for each busy slot whether the line lies in that slot's page, which is marked when the slot
takes its command or when the entry is allocated later. Its state is held, dirty (a dirty answer has
come) and handed off (the line has gone to the copy unit for its merge or write-back). The host is
not kept in the entry. The tracker grants one bank's recall record at a time, which loads the snoop
register with the line, the hosts and one tag per host, and the register sends one BISnp a cycle in
ascending host order. The tracker tells the sequencer, for each slot s, whether an entry of s's walk
is still held (slot_recall_pending) and whether any other entry lies in s's page
(slot_other_pending).

Each bank keeps a local pool of up to four credits, which the tracker tops up from its free entries
for banks that are busy, one entry a cycle. A request's lookup takes its credits in L4, so the
tracker grants its record at once from the pool. A walk set's record takes no credit in L4. The
tracker grants it while the bank's pool holds any credit, gives it as many of the pool's entries as
it has holders, lowest hosts first, and leaves the other holders in the record until more credits
arrive. A line with three holders and one credit left therefore sends one snoop at once, and a walk
uses every entry before it waits for an answer. A bank with a walk record waiting passes the top-up
turn on after each credit, because its record takes each credit as it arrives and its pool need not
fill.

A bank with no request in L1 to L4, no recall record waiting and no queued request waiting for its
credits for 4 cycles returns its unused credits. Walk sets do not keep a bank busy, so banks whose
walk sets find no holders hold no credits, and one busy bank can draw up to TRACKER_DEPTH less the
credits held by the banks that serve requests. The queued request counts because its bank would
otherwise return every credit while the request waits for them, and the request would never be
replayed. A walk of N snoops with no other traffic therefore presents min(N, TRACKER_DEPTH) of them
before any answer, whichever banks its lines fall in and however many holders each line has, and a
cached page costs one snoop round trip per TRACKER_DEPTH snoops.

Completions and snoops enter one 16-entry downstream FIFO in issue order. A completion push has no
ready, so L1 admits a request only while the FIFO's registered free count is larger than the number
of requests in L2 to L5, and lk_cpl or lk_snp held back holds requests in L1. Snoops can still take
the last entries after that, so a completion is pushed at L5 only while the free count is not zero.
Otherwise the request returns to its place and is replayed. Its replay finds the request's own
effect in the filter and changes nothing, so a request can be repeated safely. A completion and a
snoop in the same cycle go completion first. The lclk side loads a snoop into the lk_snp output only
when no earlier completion is still waiting for lk_cpl.

The lclk side of the link sets a tag's outstanding bit at the lk_snp transfer and clears it with
the response's last beat. It writes dirty beats of outstanding tags into the dirty buffer on lclk
and then pushes the tag with its kind (clean, dirty, protocol error or stray) into the response
FIFO, so the data is written before the mclk side learns of it. On mclk a clean answer frees its
entry. A dirty answer of a page walk is merged into page-buffer row slot*64 + line index, whose
merged bit is set. A dirty answer of any other recall is written back on mc_wr with mc_wr_phys low,
and its entry is freed at the mc_wr handshake at the pins, not when the line enters the skid
buffer.

Page migration
--------------

A command (source host page, destination frame) enters the 8-entry command queue from the register
port. The lowest free slot takes the head unless its source page or destination frame matches a busy
slot's, and the page is blocked for requests from then on. The slot then steps as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Step
     - Action
     - Done when
   * - Walk
     - Starts once the slot has been busy for 4 cycles, then reads the 16 sets of the page in each
       bank (banks in parallel), frees the page's entries and allocates a snoop per holder. One walk
       runs at a time
     - walk_done
   * - Wait
     - No tracker entry of another recall lies in the page, and every snoop of the walk has
       answered and its dirty line is merged
     - both pending bits low
   * - Fill
     - 64 mc_rd requests in line order. A row whose merged bit is set keeps the merged data
     - fill_done
   * - Drain
     - 64 mc_wr writes to ``{destination frame, index}`` with mc_wr_phys high
     - drain_done, at the 64th handshake at the pins
   * - Commit
     - mc_remap once a completion-queue place is free, then completion queue entry
     - Two cycles after the mc_remap transfer, with the entry made and the slot freed

The walk's start rule relies on L1 making its checks again in every cycle. Every request of the page
that passed L1 before the slot was marked busy has left L5 after 4 cycles, so the walk finds its
effect, and a request still held in L1 sees the busy slot and is marked. A request that passed L1
but found the downstream FIFO full at L5 has made its effect, and it completes after the remap. The
walk does not wait for requests of the page in the wait queue, since they wait for the slot and the
two would otherwise wait for each other. The walk's snoops can follow a completion of the same line
that is still in the downstream FIFO, and the rule that lk_snp waits for earlier completions on
lk_cpl covers them.

Addresses on the filter, lk_req, lk_snp, MIG_SRC, mc_rd_req and write-backs are host (pre-remap)
addresses. MIG_DST and page-copy writes are physical frames, so a later migration into a freed frame
never meets the translation of an earlier one.

The page buffer is single-port with 256 rows of 512 bits (row = slot*64 + line index). Each page
costs 64 fill writes and 64 drain reads, 128 buffer cycles, so the steady rate is one page every
128 mclk cycles, with a merge adding one write per dirty line. A slot is busy for about 156 cycles
plus the memory read latency L (walk 21, fill 64 + L, drain 68, commit 3, an estimate), so four slots
keep the buffer busy while 156 + L is at most 4 x 128 = 512 cycles. The interface specification
promises the rate for L up to 256 cycles, which leaves 100 cycles of margin. A cached page adds one
snoop round trip per TRACKER_DEPTH snoops.

Register port
-------------

ID, STATUS, MIG_SRC and MIG_DST live on the cfg_clk side, and cfg_rst_n clears the last two. The
cfg_clk side also answers MIG_DST writes and MIG_CPL reads, and a page's three accesses (MIG_SRC,
MIG_DST, MIG_CPL) therefore never wait for a crossing. The cfg_clk side takes the mclk domain's
readiness from one level, mclk_ready, which rises only after the sweep, through two synchronizer
flops. A reset synchronizer of mclk_rst_n on cfg_clk (u_cfg_mreset_sync) clears those flops as the
reset is asserted, so the cfg_clk side stops answering at its next edge, even for a reset pulse
shorter than a cfg_clk cycle. The release meets mclk_ready low and cannot upset them. A MIG_SRC,
MIG_DST or MIG_CPL access waits while the level is low, and so does the answer of an access that
crosses into mclk.

A MIG_DST write leaves its command in a holding register, which enters the command queue through
its own four-phase handshake with two synchronizer flops each way. mclk copies the command when it
sees the request and acknowledges once the queue has taken it. The write is answered when the
holding register is free and its request can rise with reg_ack. mclk has then seen the request
before the requester can see the ack, and a cfg_clk reset after that cannot lose the command. The
queue drains only as slots commit, and a slot commits only into a free completion queue place, which
only a MIG_CPL read on the same port can make. A write that finds the held command waiting outside a
full queue (mclk's push_held, through two synchronizer flops) is therefore answered at once without
posting, and sets MIG_DST[31]. Otherwise it waits at most the few cycles of the handshake.

A copy of the completion queue head sits on the cfg_clk side. A MIG_CPL read answers from it, and a
third handshake carries the pop to mclk, which pops, waits a cycle for the new head and sends it
back. As for MIG_DST, a read that pops is answered only when the pop request can rise with reg_ack.
While the queue is empty the copy is fetched again every 6 cycles, and a new completion is seen
about 8 cycles after it enters the queue. An mclk reset clears both queues, and the cfg_clk side
then drops a posted command, a pop on its way and the head copy.

Every other access crosses into mclk through a four-phase level handshake of two synchronizer flops
each way, which survives a reset of either side: an access that mclk's reset cuts is performed again
after release against the cleared state. This handshake and the command handshake also report when
their mclk side is idle, and after a cfg_clk reset a new request waits for an old one still running
in mclk. The fetch handshake needs no such report, because the answer to an old fetch still shows
the current head, or an empty queue that the next fetch corrects. The STATUS snapshot of slot and
queue state is refreshed continually through its own toggle handshake. Error events reach the
register file as pulses on mclk, except parity errors. For those each bank reports the number of
bad entries that its lookup found that cycle (0 to 8, err_parity as four 4-bit counts), so that two
bad entries in a row, or two banks in one cycle, still count exactly. Stray and protocol-error
events come through the response FIFO with their tag, so none is lost at a high response rate.

A requester that answers each edge of the handshake at its next cfg_clk edge spends 6 cycles (30 ns
at 200 MHz) on an access answered on the cfg_clk side: the input register and reg_ack, once for each
half. A page's three accesses take 90 ns against the 128 ns of the copy. An access that crosses
into mclk takes 9 cycles.

Resets
------

Each reset is active low, asserted asynchronously and released through a bime_reset_sync of the
domain that uses it. Logic cleared by another domain's reset gets that reset through a
bime_reset_sync of its own clock. In test mode the synchronizers are bypassed. Only control state
is reset, and datapath registers carry no reset.

- mclk_rst_n alone is a device reset. It clears the filter by a 256-cycle sweep after release (one
  set a cycle in every bank, with lk_req_ready low until it ends), the tracker, the slots, the
  command and completion queues, every crossing FIFO (their lclk halves through a reset
  synchronizer on lclk), the outstanding bits, the response beat state, the error counters and
  INJECT. The lclk and cfg_clk domains keep running, and their ports on mclk logic go idle. The
  register port drops a posted command and its copy of the completion queue head.
- lclk_rst_n alone makes the north ports idle and clears nothing else. Its assertion and release
  are both synchronized to lclk by two flops, and the synchronized level is a synchronous clear of
  the north port control flops. This avoids a reset edge that reaches the valids and the queue
  pointers behind them in different cycles. Accepted transfers, queued completions and snoops, the
  outstanding bits and a dirty response cut between its beats are kept.
- cfg_rst_n alone clears the register port and MIG_SRC and MIG_DST. An access that had reached mclk
  completes there and its ack is dropped.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Reaches
   * - mclk
     - 1.0 ns
     - Everything except the link's lclk side and the register port, through u_occ_mclk
   * - lclk
     - 1.0 ns
     - lk ports, FIFO lclk halves, dirty buffer write port, outstanding bits, through u_occ_lclk
   * - cfg_clk
     - 5.0 ns
     - Register port, through u_cfg_clock_mux, which selects scan_clk in test mode
   * - scan_clk
     - 10.0 ns
     - Every flop in shift, the cfg_clk logic in capture

Each OCC takes its PLL clock, scan_clk, scan_en and test_mode. With test_mode low it passes the PLL
clock. With test_mode high it passes the OR of two latch-based gates, scan_clk gated by scan_en and
the PLL clock gated by pulse_en, and the two are never open together. After the synchronized scan_en
falls, the OCC waits 8 more PLL cycles (8 ns, more than the 5.7 ns that shift timing leaves the
scan_en tree), opens pulse_en for two PLL cycles, and stays closed until scan_en has risen and fallen
again. Its own flops run on the PLL clock, are not scanned, have no reset pin and are cleared
synchronously while test_mode is low or the synchronized scan_en is high. The controller
testbench checks two pulses at the PLL period per capture, none in shift, and no pulse narrower than
half a period.

Clock trees
~~~~~~~~~~~

Both fast clocks are built as multi-tap H-trees, the method of "Analysis of Clock Trees for
Optimization through Multi-Point Clock Tree Synthesis in Advanced Nodes" (section on the proposed
architecture): a spine from the source to tap points at the centroids of the register clusters,
a local tree under each tap, and skew balanced across the clusters afterwards. We chose it over
the early-clock flow alone because the stock tree builder, given the whole tree, put the latest
1,200 registers behind one weak buffer (run 014) and its result moved with every placement (runs
017 to 019). Placement is still timed against the latency of the tree to come (early clock
estimation), as before.

Each controller is fenced by the floorplan script into a box of 12.96 x 4.32 um at the middle of
its edge, behind its clock pin. Its own flops hang on a BUFx4f of their own, so the pin drives
only the output mux and the pulse gate. The trunk runs from the output mux to the root, which
stands halfway between the controller and the middle of the nodes, at (149.0, 49.0) um for mclk.
The root feeds four nodes, one over each quadrant of the registers, and each node four taps, each
at the centroid of about 500 registers. lclk has a root and four taps over the north centre. The
top cells are SLVT BUFx16f, and trunk, node and feeder nets have double width and spacing and
run on M6 and M7, since they reach no sink.

The RTL has 45 functional clock gates next to their registers. They sit at tap level, beside the
taps. A gate of more than 128 registers, or of registers spread over more than 80 um, is split
into copies that share its enables, each at the middle of its part (the page buffer's 512-bit gates
become four). The gates are grouped by place, at most eight within 50 um, and each group hangs on
a feeder buffer on the node that reaches it first. Groups that no node reaches within 90 um, such
as the page buffer's gates along the south edge, hang instead on gate nodes of their own, BUFx16f
on the root at the middle of each cluster of them no wider than 100 um (three for mclk). Hung on
nodes up to 150 um away, their feeder wires loaded the node nets and came out 10 to 20 ps later
after routing than the tree step's estimate, and one of them set a capture insertion of 335.2 ps
(run 069). The tree builder makes the leaf trees, on
each tap net and behind each gate, each within 30 ps of skew. Then every branch below the nodes
(tap, gate or SRAM buffer) is measured at SS and brought up towards the latest register branch of
32 registers or more by delay buffers (BUFx2 in SLVT, LVT or RVT, about 22, 26 and 32 ps). A gate's
pad goes ahead of the gate, and a tap's pad behind the tap buffer, where the slew is sharp. Padded
branches aim 10 ps under the latest branch and are never padded past that aim, since after routing
they end 8 to 28 ps later than the estimate, against 8 to 16 ps for the latest taps, and in run
051 copies padded 5 ps past the latest branch became the latest registers. A branch that ends past its aim gets its last pad swapped to a
faster Vt.

Each pair of SRAMs shares one BUFx8 in its channel, fed from a node like a tap. The balance
pads it to 30 ps ahead of the register mean, and may leave it up to 10 ps later than that, since
the smallest pad takes 22 ps. A pair that no pad fits and that is early by more than half a Vt
step takes its BUFx8 in LVT (about 15 ps later at SS), so that the tree step leaves no pair more
than about 8 ps early. In run 060 a pair left 12 ps early had become the earliest sink. The SRAM
views give 50 ps of hold, 55 ps with the 10% derate of a typical-only view, and the early clock
meets most of it. After routing the register branches end later than the tree step estimates
than the short SRAM branches do, so the 30 ps aimed at comes out at 41.8 ps at SS (run 053).

In shift every flop runs on scan_clk, and the register port's tree, behind its clock mux, would
end about 120 ps before the mclk registers at FF. Delay buffers behind that mux bring its
register mean to the mclk register mean. cfg_clk runs at 5 ns against port budgets of 2 ns, so
this costs nothing in functional mode.

Insertion at SS in capture mode, along the path to the latest register and to the latest SRAM
clock pin, against the budget that make check-clocks prints beside each figure:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment (mclk)
     - Budget
     - Run 053
     - Contents
   * - Controller, clock pin to the output mux
     - 75 ps
     - 71.5 ps
     - pulse gate, OR and mux
   * - Trunk, mux to root output
     - 40 ps
     - 33.3 ps
     - root, 43 um
   * - Taps, root output to the tap or gate output
     - 135 ps
     - 196.3 ps
     - node, gate feeder, pad, gate
   * - Leaf, tap output to the register
     - 80 ps
     - 21.3 ps
     - one or two levels
   * - Insertion
     - 330 ps
     - 322.5 ps
     - limit 350 ps
   * - SRAM branch, mux output to the SRAM pin
     - 215 ps
     - 196.9 ps
     - root, node, pads, BUFx8

The latest register of run 053 hangs on a gate, so its taps segment holds the gate and its pad,
and its leaf segment is short. The two together take 217.6 ps against their joint 215 ps, and the
controller and trunk leave the rest of the margin. lclk takes 64.2, 31.2, 60.8 and 49.3 ps, 205.5
ps in all, against 70, 40, 70 and 60 ps. In functional mode the controller costs about 32 ps
less.

Skew is counted from the earliest sink to the latest, SRAM clock pins included, so the SRAM
advance is part of it. The project keeps 20 ps of insertion and 10 ps of skew in hand at SS, so
that an ECO or a derived outline does not reopen the tree: 330 and 70 ps. Run 053, with the
four-row write buffers, has 322.5 ps in capture and 290.3 ps in functional mode, and 68.2 ps of
skew, of which 40.0 ps among the registers. At TT and FF mclk takes 256.5 and 223.8 ps in
capture, with 64.2 and 66.0 ps of skew (runs/clock_tree.csv). The insertion keeps 7.5 ps beyond
its aim and the skew 1.8 ps. Run 061, with the copy unit's 9 more flops and the SRAM buffers'
Vt rule, has 327.2 ps in capture, 295.4 ps in functional mode and 64.7 ps of skew, of which 43.8 ps
among the registers, so the insertion keeps 2.8 ps beyond its aim and the skew 5.3 ps. The run
records in runs/ give the attempts and what each changed,
among them run 042's 87.7 ps of skew, which the check had printed as 66.5 ps before its count was
corrected, and run 051's 331.5 ps, where padded branches overtook the taps after routing.

Hold margin for typical-only pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical view only, which sign-off uses at every corner with a 10% derate. At FF
the registers that launch into an SRAM pin get faster, and the view does not. A register's
clock-to-output at FF is about 30% below TT, 6 to 8 ps on a 20 to 25 ps arc, and the SRAM's hold
of 50 ps could shrink or grow by a similar share that the view does not tell. We therefore keep
10 ps of hold slack at FF on every SRAM input pin, beyond the 10% derate. make check-sram-hold
times func and capture at FF on the final layout and holds that margin. On the layout of run 053
the worst is 15.0 ps, at a write-data pin of filter bank 3's upper SRAM, against 1.3 ps in run 021.

ECO on the routed database
--------------------------

The flow ends with an ECO stage (make flow-eco). It times func, shift and capture at the slow and
the fast corner, one session each, on the final database and the flow's own extraction. A mode
with an endpoint under the ECO margins, or with a slew, capacitance or fanout violation, is
repaired on the routed database. The fillers come out, the repair adds or resizes cells while every
other cell stays where it is, the nets on those cells lose their wires and are routed again
incrementally, and the fillers go back. The flow then writes the final database, DEF, extraction and
GDS again, and the check must pass a second time.

The margins are 0 ps for setup and 2 ps for hold in the flow's timing. On the layout of run 054 the
flow reads hold at FF 1.0 to 1.3 ps above sign-off (func 6.1 against 4.8 ps, shift 5.0 against
4.0 ps), so 2 ps in the flow keeps sign-off's hold at least about 0.7 ps above zero. Setup at SS
reads 10.5 ps below sign-off (48.1 against 58.6 ps), so a margin of 0 is on the safe side. Nothing on
that layout is under the margins, and the stage leaves it as routed. With the hold margin at 8 ps,
the stage added 3,176 hold buffers on a copy of it, routed them clean and brought the flow's hold at
FF to +10.7 ps or more (run 056).

The stage also holds the SRAM inputs to the project's 10 ps hold margin for typical-only timing
views (section Clocking), on top of the 2 ps: a mode with an SRAM input under 12 ps at either corner
is repaired with the SRAMs' clock pins given 10 ps more hold uncertainty than the constraints give.

On the layout of run 061 the stage had work: shift read +1.6 ps at FF and was repaired with 451
hold buffers, after which the flow read +12.5, +12.5 and +11.2 ps at FF in func, shift and capture.
Sign-off read +11.6, +11.6 and +9.0 ps, its worst in capture on an input port path (mc_rd_data to
the read data skid), so the flow now reads up to 2.2 ps above sign-off, and a mode left at exactly
2 ps in the flow could end just under zero in sign-off. The margin stays at 2 ps for the layout signed off here,
and a wider one is listed as open.

Modes and timing exceptions
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - test_mode 0, scan_en 0
     - mclk, lclk, cfg_clk
   * - shift
     - test_mode 1. scan_en free, timed as a scan_clk input
     - scan_clk on every flop. mclk and lclk reach only the OCCs' own flops
   * - capture
     - test_mode 1, scan_en 0
     - mclk and lclk through the pulse gates, scan_clk on the cfg_clk logic

Every exception in constraints/bime.sdc carries its reason in a comment right above it, and the
table lists all 35 of its exception commands with the modes that each applies in. Most of them sit on a port that has no clock in the mode or on a
crossing between asynchronous clocks. Only one acts inside a clock, the stop of the PLL clocks at
the pulse gates in shift, because it rests on what the controller does. The test behind it is
given with the others where one exists. Sign-off's exceptions check found a reason for each of the
35 and paths for each in run 021.

.. list-table::
   :header-rows: 1
   :widths: 12 28 34 26

   * - Modes
     - Exception
     - Reason
     - Test or proof
   * - func
     - set_case_analysis 0 on test_mode
     - Functional use. Each controller passes its PLL clock and the register port runs on cfg_clk
     - Pin held by the chip (integration notes)
   * - func, capture
     - set_case_analysis 0 on scan_en (a command for each mode)
     - Closes the controllers' scan_clk gates. In capture it is the capture condition itself
     - Pin rule. make occ-sim fails any scan_clk pulse that passes with scan_en low
   * - func
     - set_case_analysis 0 on scan_clk
     - The chip holds scan_clk low outside test
     - Pin held by the chip
   * - shift, capture
     - set_case_analysis 1 on test_mode (a command for each mode)
     - Test mode. scan_clk reaches the register port through its clock mux
     - Pin held by the tester
   * - shift
     - set_case_analysis 0 on the ENA pins of both pulse gates
     - pulse_enable is cleared while the synchronized scan_en is high, so in shift the PLL clocks
       reach only the controllers' own flops. This is inside mclk and lclk
     - make occ-sim (no PLL pulse during shift in 44 shifts) and make occ-sim-netlist on both
       controllers of the run 021 netlist. occ-sim-netlist-fails opens the gate on scan_en and
       is seen to fail
   * - shift
     - set_max_delay 4 ns and set_false_path -hold from the mc_*, lk_* and reg_* inputs
     - The tester holds the functional inputs steady while the chains shift
     - Tester rule (test notes)
   * - shift
     - set_max_delay 4 ns and set_false_path -hold to the mc_*, lk_* and reg_* outputs
     - Nothing samples the functional outputs in shift. The bound keeps them timed
     - None needed
   * - shift
     - set_max_delay 10 ns and set_false_path -hold from scan_en to mclk and lclk
     - scan_en enters each controller's two-flop synchronizer on the PLL clock. The bound makes
       the controllers see it no later than the scan enables
     - make occ-sim (first pulse on PLL edge 10 to 12 after the fall), sign-off's crossings check
   * - func, capture
     - set_max_delay 1 ns and set_false_path -hold from scan_in
     - The chains move data only in shift, and scan_en low deselects the scan inputs
     - Tester rule
   * - func, capture
     - set_max_delay 1 ns and set_false_path -hold to scan_out
     - scan_out is read only in shift. The bound keeps it timed
     - None needed
   * - capture
     - set_max_delay 2 ns and set_false_path -hold from the reg_* inputs
     - The register port runs on scan_clk and the tester holds its inputs
     - Tester rule
   * - capture
     - set_max_delay 2 ns and set_false_path -hold to the reg_* outputs
     - The tester reads the port's state through the chains, not at its pins
     - None needed
   * - func, shift, capture
     - set_max_delay 1 ns and set_false_path -hold from mclk_rst_n, lclk_rst_n and cfg_rst_n
     - Asynchronous assertion, release through two-flop synchronizers. In test mode the pins act
       through the bypass and the tester holds them steady around the clock pulses
     - Sign-off's crossings check (reset items), make x-sim, bench runs reset_mclk, reset_lclk
       and reset_cfg
   * - func, capture
     - set_max_delay 1 ns and set_false_path -hold from mclk to lclk and from lclk to mclk
     - Asynchronous clocks. The bound keeps Gray pointer bits and FIFO words within one cycle of
       each other, which a clock group would drop
     - Sign-off's crossings check (synchronizer and qualified items), the FIFO unit testbench
       (make periphery-sim)
   * - func
     - set_max_delay 1 ns and set_false_path -hold from cfg_clk to mclk and from mclk to cfg_clk
     - Four-phase handshakes into bime_sync first stages, with the qualified data held stable
     - Sign-off's crossings check, the register unit testbench (make periphery-sim)
   * - capture
     - set_max_delay 1 ns and set_false_path -hold from scan_clk to mclk and from mclk to
       scan_clk
     - The register port runs on scan_clk, asynchronous to the mclk pulses, so its crossings are
       not tested at speed
     - Sign-off's crossings check in capture

No exception inside one clock is without a test. In shift every register runs on scan_clk, so
the crossings above have no exception there and are timed and repaired for hold as paths of one
clock.

The block is flat, so the flat-timing script for a hierarchy is not needed.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% derates early and late on cells and nets, 10% on the
typical-only SRAM views, 30 ps setup uncertainty on mclk and lclk and 3% of the period elsewhere.
A register-to-register stage at 1.0 ns has 1000 - 30 = 970 ps. With the late derate on the data
path and a setup time of about 25 ps, (970 - 25) / 1.05 = 900 ps remain for clock-to-output and
logic, and a clock-to-output of about 100 ps (RVT DFF at SS, 40 ps slew) leaves 800 ps. We keep
40 ps for local skew and clock-path derate, so a stage has about 760 ps of logic, or about 25
gates of 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Stage
     - Critical path (estimate)
     - Delay
     - Slack
   * - L1
     - tracker line match (up to 32 x 34-bit compare and OR tree, 250 ps), decision 90 ps, wire to
       the bank channel 120 ps, register fanout 100 ps
     - 560 ps
     - 200 ps
   * - L2
     - address register to SRAM pins, SRAM clock 40 ps early, 55 ps setup: 970 - 40 - 55 = 875 ps,
       so 833 ps after derate for clock-to-output, select and wire
     - 190 ps
     - 640 ps
   * - L3
     - SRAM clock 40 ps early, clock to rd_out 227 ps plus 10% (250 ps), wire 20 ps, forwarding mux
       50 ps, setup 25 ps
     - 305 ps
     - 650 ps
   * - L4
     - 8 tag compares 120 ps, way select 90 ps, presence and snoop count 90 ps, decision 60 ps, row
       select fanout and mux 130 ps, NRU and parity 60 ps, with clock-to-output, derated
     - 690 ps
     - 70 ps
   * - L5
     - completion push across the core (150 um, 120 ps) and FIFO write decode 150 ps
     - 400 ps
     - 360 ps

L4 carries the least margin, which is why the forwarding select moved to L3 and the credit check
stays local to the bank. The Liberty views of the three SRAMs give 218 ps from clock to rd_out
and an output transition of up to 227 ps at the typical corner only. We budget 227 ps as the
clock-to-output and add the 10% derate, 250 ps.

Sign-off counts port budgets from the mean clock arrival at the port registers, and holds those
registers within 5% of the period of the mean. We keep mclk, lclk and cfg_clk within 30 ps (at
most 19.6 ps in run 054). In shift, where scan_clk runs at 10 ns, the register port's flops behind
the cfg_clk mux end 45.8 ps after the mean at SS (run 054), against sign-off's 500 ps. Port registers sit within 16 um of their pins, each port bit
with one input or output buffer.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Ports
     - Outside
     - Inside
     - Use (estimate)
   * - mc_* (mclk)
     - 400 ps
     - 570 ps
     - Output: 30 ps skew + (100 ps clock-to-output + 60 ps buffer and wire) x 1.05 = 198 ps.
       Input: 30 + 50 x 1.05 + 25 = 108 ps
   * - lk_* (lclk)
     - 550 ps
     - 420 ps
     - As mc_*, 198 ps and 108 ps
   * - reg_* (cfg_clk)
     - 2.0 ns
     - 2.85 ns
     - 5.0 ns less 2.0 ns and 150 ps uncertainty. Registered both ways
   * - scan_in, scan_out, scan_en (scan_clk)
     - 4.0 ns
     - 5.7 ns
     - 10.0 ns less 4.0 ns and 300 ps. The scan_en buffer tree to about 13,700 flops takes about
       0.5 ns

Inside is the period less the outside delay and the setup uncertainty. Every ready input feeds only
a two-entry skid buffer and every output comes straight from a flop, so no port path has more than
a few gates.

Floorplan
---------

The core is sized for 52% utilization (cells, taps and macros over the core area) at 1.6:1, width
over height. The macro area comes from the LEFs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size
     - Area
   * - fakeram_256x128 (filter)
     - 8
     - 16.72 x 84 um
     - 11,235.8 um2
   * - fakeram_256x64 (page buffer)
     - 8
     - 16.72 x 42 um
     - 5,617.9 um2
   * - fakeregfile_64x64 (dirty buffer)
     - 4
     - 8.36 x 28 um
     - 936.3 um2
   * - Total
     - 20
     -
     - 17,790.1 um2

The core area is A = (A_cells + 17,790) / 0.52, with height sqrt(A / 1.6) and width 1.6 times the
height. The cell area is measured at first synthesis and grown by the placed-to-synthesized ratio
of the first placement. Until then the plan's estimate of 9,000 um2 of placed cells gives A = 26,790
/ 0.52 = 51,519 um2, a height of 179.4 um and a width of 287.1 um. Rounded to 665 rows of 0.27 um
and 5,317 sites of 0.054 um, the core is 287.118 x 179.55 um (estimate, to be replaced at first
synthesis and frozen at RTL freeze).

The first synthesis of the full design (26,396 um2 with the macros, TRACKER_DEPTH 32) set the core
to 285.012 x 177.12 um in a die of 289.332 x 181.44 um, with the height in whole multiples of
2.16 um. At RTL freeze the netlist has 26,017 um2 (57,513 cells of 8,589 um2 and the macros, which
synthesis counts as 17,429 um2). At 52% and 1.6:1 that gives a core of 282.96 x 177.12 um. That
outline was laid out in run 017 and missed the mclk insertion target in capture, so the frozen
outline stays at 285.012 x 177.12 um, which the frozen netlist fills to 51.5% (1.609:1).

The placement follows the data flow, origin at the south-west corner of the core.

- South band, 16 um tall: mc port registers and skid buffers (about 2,300 flops). The mc pins
  (1,157 signals) spread along the south edge from the west corner to 10 um short of the keep-out,
  alternating between M5 and M7 (about 0.43 um per pin on each layer). mclk sits at the middle of
  the south edge, with u_occ_mclk beside it.
- Page buffer row, y = 16 to 58 um: the eight 256x64 SRAMs as four pairs, one mirrored (MY) and
  one not (R0) so that each pair's pins face a 10 um channel. The pairs span about 174 um centred
  over the mc pins (x about 42 to 216 um), clear of the keep-out. 16 um from the core edge meets
  the 14 um tap rule.
- North: the eight 256x128 SRAMs flush with the north edge (y = 95.55 to 179.55 um), as four
  mirrored pairs with a 20 um channel each for the bank pipeline. Pairs 0 and 1 fill x = 0 to 107 um
  and pairs 2 and 3 x = 180 to 287 um, the outer macros flush with the west and east edges.
- North centre gap, x = 107 to 180 um: lk port registers under the north edge, the lclk FIFO halves,
  and the four 64x64 dirty-buffer SRAMs as two mirrored pairs at y = 135.5 to 163.5 um. The lk pins
  (364 signals and lclk) sit in the middle of the north edge above the gap, on M5 and M7, with
  u_occ_lclk below lclk.
- Centre band, y = 58 to 95 um: ingest mclk side, tracker, sequencer and copy control.
- West, y = 58 to 95 um: register port, cfg_clk mux and logic, test pins, clock and reset pins on
  M4 and M6 (98 pins). The west edge beside the filter macros carries no pins.
- South-east corner: a 30 x 30 um keep-out (x = 257.1 to 287.1, y = 0 to 30 um) for the die's
  voltage and thermal monitor, with a placement blockage, a routing blockage on M1 to M7 and no pins
  along it. The M8 and M9 straps pass over it.

Macros are R0 or MY only, on the manufacturing grid, flush with the core edge or at least 14 um from
it so that every row beside them gets taps. The SRAM pins are all on the west side on M4 (east
after MY). Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 straps every 10.8 um joining M6
to M8 (both horizontal), and M8 and M9 meshes for the supply only, with a macro grid on M5 over
every SRAM to reach its M4 supply pins. Every layer from M5 up has about 0.4 ohm a square, so a
mesh's resistance is set by the share of its layer that each net covers. The M8 and M9 meshes
carry no signals, so each net covers 25% of them (2 um straps, the widest the rules allow, every
8 um). The 8 um pitch fits the bump array, since the 20 um offset between the VDD and VSS bumps is
an odd number of half pitches: each 16 um bump pad is centred on an M9 strap of its own net, and
sign-off feeds each bump at 27 points on that strap under the pad.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Macro power, 8 x 5 + 8 x 3 + 4 x 1.5 mW
     - 70 mW
   * - Cell power (estimate, replaced by the workload's power figure)
     - 30 mW
   * - Current at 0.7 V
     - 143 mA
   * - Drop allowed per rail, 2% of 0.7 V, all of it to this flat block
     - 14 mV
   * - Feed points: VDD and VSS bumps on M9, each net on a 40 um grid, the two grids offset by 20 um
     - about 30 of each net
   * - Average current per VDD bump, 143 mA x 1,600 / 51,519 um2
     - 4.4 mA
   * - Over the filter row (about 3 W/mm2), per bump
     - about 7 mA

We split the 14 mV as 3 mV in the M8 and M9 mesh, 6 mV in the via stacks and M5 to M7 straps, and
5 mV in the rails and the macro grid. With M2 and M1 rails in parallel (about 28 ohm per um), a
row current of 0.75 uA per um and M5 straps every 10.8 um, the rail drop is about 0.3 mV, so the
margin lies in the via stacks and the macro grid over the filter row (estimate). The first grid, with
M8 and M9 straps covering 8% of their layers, dropped 2.6% on VDD and 2.9% on VSS at sign-off
(runs/, run 012), about three times the share planned for the mesh, which is what set the meshes'
present density.

Scan
----

Eight chains run from scan_in[7:0] to scan_out[7:0], each within 10% of the mean length. ASAP7's
scan flop (SDFH) has only QN, so the chains invert. Flops are swapped after the floorplan and
stitched by location after the first global placement by the project's own database script. A chain
passes from one clock tree to another through a lockup latch, and no chain ends on a synchronizer.
scan_en gets its own buffer tree, built by location with at most 32 loads a buffer. Synchronizer, reset-synchronizer and OCC flops stay off the
chains. With about 13,700 flops a chain holds about 1,700 (estimate), so 1,540 to 1,880 passes the
10% rule, and a shift load takes about 17 us at 100 MHz.

Sizes
-----

The planned size is 57,500 synthesized cells at TRACKER_DEPTH 16. The frozen netlist has 57,513
cells and 14,894 flops besides the 20 macros. The start rules adopted after freeze for the lookup
bound (section Port bandwidth and the lookup bound) give each bank two more write buffer rows, so
the netlist now has 68,606 cells and 17,086 flops, inside the size check's 1.5 times the plan. The
figures of the rest of this paragraph are those of the frozen netlist. Placement takes it to 67,123 cells, and the clock
tree, hold repair and routing to 75,013 (run 021, taps, fill and decap not counted). The first
estimate, made before any synthesis, was about 37,000 synthesized cells at TRACKER_DEPTH 32 and
45,000 to 50,000 placed, against a target of about 50,000 placed instances. The block lies above
that target at either depth, and we did not pad or cut function to meet it.

TRACKER_DEPTH moves size most. An entry costs about 43 flops (valid, host, line, kind, slot,
phase) and two 34-bit line compares and four 28-bit page compares, about 310 cells in all. We
planned 32 entries and synthesized the block at both ends of the legal range from the same RTL
(run 009).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - TRACKER_DEPTH
     - Cells after the first synthesis
   * - 32
     - 60,133
   * - 16
     - 55,608

The 16 entries between the two cost 4,525 cells, about 280 each, close to the estimate. We build
TRACKER_DEPTH 16, the legal depth nearest the target, and it is the parameter's default.
Function does not change with the depth. A fully cached page of 64 single-holder lines costs
four snoop round trips instead of two.

Size by unit
~~~~~~~~~~~~

The measured counts below come from a trial synthesis with the units kept as modules
(``make size-by-unit``, which writes build/docs/size_by_unit.txt), with the libraries, cell bars,
constraints and register policy of the flat synthesis. The kept borders stop some optimization,
so the trial netlist has 58,117 cells and 14,899 flops where the flat netlist has 57,513 and
14,894. The estimate is the one the plan started from. Its tracker row is scaled from 32 entries
to 16 with the cost per entry above, which brings its totals to about 13,000 flops and 32,000
cells.

.. list-table::
   :header-rows: 1
   :widths: 26 30 11 11 11 11

   * - Unit
     - Instances
     - Flops (estimate)
     - Flops (measured)
     - Cells (estimate)
     - Cells (measured)
   * - mc ports and skid buffers
     - u_copy.u_rd_req_skid, u_rd_data_skid, u_wr_skid, u_seq.u_remap_skid
     - 2,300
     - 2,334
     - 3,600
     - 5,898
   * - lk ports
     - u_ingest.u_req_skid, u_link.u_cpl_skid, u_snp_skid, u_rsp_skid
     - 710
     - 732
     - 1,100
     - 1,881
   * - Request, downstream and response FIFOs
     - u_ingest.u_req_fifo, u_link.u_ds_fifo, u_link.u_rsp_fifo
     - 1,450
     - 1,665
     - 3,000
     - 5,923
   * - Ingest (head, wait queue)
     - u_ingest without its FIFO and skid buffer
     - 450
     - 570
     - 1,300
     - 3,196
   * - Link control (outstanding bits, beat state, dirty writes)
     - u_link without its FIFOs and skid buffers
     - not estimated
     - 302
     - not estimated
     - 772
   * - Filter, four banks
     - u_filter (each bank 1,123 flops and 5,532 cells)
     - 4,650
     - 4,632
     - 12,400
     - 23,047
   * - Tracker, TRACKER_DEPTH 16
     - u_tracker
     - about 690
     - 959
     - about 4,900
     - 6,074
   * - Copy
     - u_copy without its skid buffers
     - 1,500
     - 2,168
     - 3,000
     - 6,485
   * - Sequencer
     - u_seq without its skid buffer
     - 900
     - 1,038
     - 1,600
     - 3,072
   * - Registers, clocking and synchronizers
     - u_regs, u_occ_mclk, u_occ_lclk, reset synchronizers
     - 350
     - 499
     - 1,000
     - 1,769
   * - Total synthesized
     -
     - about 13,000
     - 14,899
     - about 32,000
     - 58,117

With the four-row write buffers the trial netlist has 68,170 cells and 17,091 flops, and the filter
33,240 cells and 6,824 flops, each bank 8,080 cells and 1,671 flops (``make size-by-unit`` at
commit 3da72ca). The other units are unchanged. The table keeps the frozen netlist's counts.

The flops came out close to the estimate, 15% over it in all. The difference is in the cells
per flop, about 2.5 in the estimate and 3.9 in the netlist, and most of it has one cause that
touches every unit. A register costs about three cells in this kit, where the estimate counted
one and its logic. ASAP7's flops have only an inverted output, and synthesis keeps the polarity
of every register so that the equivalence and RTL checks can pair them, so 12,337 of the 14,894
flops of the frozen netlist drive an inverter from QN. The kit also has no flop with an enable,
so a register that holds its value without a clock gate gets a hold mux in front, and 7,822 flops
take their D from such an AO32. Together these are about 20,000 cells that the estimate did not
hold. The units with the largest differences add reasons of their own.

- The filter banks (10,600 cells over) work out each L4 decision for all eight ways at once and
  select the way late, which L4's timing asks for, so the effect on presence, state, credits
  left and parity is built eight times per bank. At the end of L3 the 256-bit row and its parity
  checks come through a four-way select (the lookup in L4, either write buffer row or the SRAM),
  and the two write buffer rows hold another 512 bits.
- The FIFOs (2,900 over) keep their words in flops without clock gates. Every stored bit has its
  hold mux and inverter, and every output bit a read mux over all entries (16, or 8 in the
  response FIFO), about 3.5 cells per stored bit.
- The copy unit (3,500 over) has about 670 more flops than estimated: the page-buffer write data
  (512 bits), the drain register pb_q (512), the dirty line of dirty_q and line_low (512) and the
  256 merged bits, each behind a select between two sources.
- The mc and lk port skid buffers (3,100 over together) hold two entries per bit and a select at
  the output, so each bit costs two flops, two inverters and a mux.
- The ingest unit (1,900 over) compares each new request's line with the lines of all eight
  wait-queue places (34 bits each), compares the head's page with the four slots, and picks the
  request to replay through two 8 x 8 order matrices.
- The sequencer (1,500 over) reads its 8-entry command and completion queues through 8-way
  muxes and compares the head command's source page and destination frame with every busy slot.

Placement adds 9,610 cells in run 021, most of them 5,954 repair buffers, 1,605 port buffers,
1,332 scan muxes ahead of the flops with an asynchronous reset, about 600 cells of the scan_en
buffer tree and 83 slew buffers. The tree, hold repair and routing add 7,890 more: 7,260 hold
buffers, 571 clock buffers, 55 slew buffers and 4 port buffers. These counts come from the
instance names of the placed and final DEF. The first estimate had allowed about 4,000 hold
buffers, 800 clock buffers and 3,000 repair cells, and no port buffers, scan muxes or scan_en
tree.

Figures still estimated
-----------------------

- Cell area (9,000 um2) and so the outline, until first synthesis.
- Cell counts and flop counts by unit, until first synthesis.
- Stage delays, port path use and the 40 ps SRAM clock advance, until placed timing.
- Insertion delay, skew and the hold buffer count, until early clock estimation on the first
  placement and the built tree.
- Cell power and the IR split, until the workload's power run and the IR run on the first floorplan.
- SRAM timing, which rests on a typical-only Liberty view with the 10% derate.
- The port latency of a request.
