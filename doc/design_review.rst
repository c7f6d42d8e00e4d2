Sheathbill-BIME design review
=============================

The plan was reviewed twice by readers who had only the requirements and the plan, each working
concrete cases through it. Every fault below was shown by such a case, and the plan was changed
before any design work. Rows R1 to R15 come from the first review and S1 to S6 from the second.
Rows F1 to F7 are faults of the plan that the Murphi models found later (Sheathbill-BIME Murphi
models, What the models found), and the specification was changed for each. Row V1 is a difference
between the interface specification and the RTL that was open at RTL freeze. Row V2 is the
requirements' lookup bound, which the block missed at RTL freeze and which was taken up after it.
Rows B1 to B4 are defects of release 1.1's RTL, each shown by a case at the ports, which were
mended together after that release. Row B5 is a defect of release 1.2's RTL, shown and mended in
the same way.

The last column names what covers each row as the project now stands. A run of the top-level
testbench is named by its plusarg (+test=NAME). ``make bench`` runs every run at the default
TRACKER_DEPTH of 16 and ``make bench-depth32`` at 32, and the runs are listed at the end. "Message
model" and "pipeline model" are the two Murphi models that ``make model`` checks. A FAULT name is a
rule that ``make model-faults`` takes out of a model to show its counterexample, and the case named
with it (M1 to M7, P1 to P5) is that counterexample driven at the ports in +test=murphi, as
"Murphi counterexamples as bench cases" describes. "Reference model" means a directed case of the
reference model's self-test (``make model-test``). Runs 001 to 005 are the flow runs in the run
table and their records. The other ``make`` targets are the project's own checks, and sign-off
checks are those that ``make signoff`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Host 0's read own of X waits in a full completion queue while host 1's read shared sends host 0
       a BISnp of X through an empty snoop queue. Host 0 answers clean and then installs X, which the
       filter no longer records.
     - high
     - One downstream FIFO for completions and snoops in issue order. A snoop is presented only after
       every earlier completion is taken, and the link keeps that order to each host.
     - FAULT_SNOOP_EARLY in the message model (M1); +test=order, +test=murphi
   * - R2
     - A lookup of V passes L1 while an older lookup in L4 picks V as its victim. The younger one
       misses V by forwarding, installs it and completes before V's dirty write-back.
     - high
     - L4 repeats the tracker line match, which sees entries that older lookups allocated. A match
       writes nothing and the request waits.
     - FAULT_NO_L4_MATCH in the pipeline model (P1); +test=collide, +test=murphi
   * - R3
     - A read own of X in page P passes L1 in the cycle a slot takes P. The walk clears X's set first,
       then the request installs X, and no snoop is ever sent for it.
     - high
     - The walk starts only when no request of P is in the pipeline, and the fill waits for every
       other recall of P. As built, the walk starts once the slot has been busy for 4 cycles (F4).
     - FAULT_WALK_OVERTAKES in the pipeline model (P3), FAULT_FILL_EARLY in the message model (M6);
       +test=order, +test=murphi
   * - R4
     - With a single replay register, a parked request and a request stalled in L4 in another bank
       block each other and every walk in that bank.
     - high
     - 8-entry wait queue, oldest ready request replayed first, FIFO read only while the queue has
       room.
     - FAULT_PLACE_AT_PARK in the pipeline model's progress run (P4), progress check of the message
       model; +test=order, +test=murphi
   * - R5
     - The five-cycle lookup fails in ordinary traffic. A single-port bank cannot read and write in
       one cycle, walks hold a bank for up to 32 cycles, and an L4 stall holds it too.
     - high
     - Two-row write buffer with reads first, walks in free read slots, per-bank credits with no L4
       stall, waits listed with their worst cases (corrected by F1, F2 and V2).
     - Waits and same-set checks of the pipeline model, FAULT_NO_L4_FORWARD (P2); +test=latency,
       +test=murphi
   * - R6
     - An lclk reset between the two beats of a dirty BIRsp clears the beat state, so the second beat
       is written as a first beat and the dirty data is lost.
     - high
     - Beat state and outstanding bits are cleared only by the mclk reset. The link holds a started
       response across its reset.
     - Reference model; +test=reset_lclk
   * - R7
     - A duplicate dirty BIRsp overwrites dirty rows that wait for mc_wr, and the corrupted line goes
       to memory.
     - high
     - Outstanding bit per tag on the lclk side. A response to a tag not outstanding writes nothing
       and is counted as stray.
     - Reference model; +test=errors
   * - R8
     - lk_req_ready drops only after the mclk reset is synchronized, so requests taken meanwhile are
       lost, and FIFO lclk halves leave reset on mclk timing.
     - high
     - Each reset reaches other-domain flops through a synchronizer of that domain. Nothing that
       holds an accepted transfer is cleared by the lclk reset.
     - +test=reset_mclk, +test=reset_lclk, +test=reset_cfg; ``make x-sim``; sign-off's
       clock-domain crossing check
   * - R9
     - scan_en falls while scan_clk is high. A synchronizing mux loses the two PLL pulses, lets a
       scan_clk edge through or cuts a runt pulse.
     - high
     - OCC output mux on test_mode only, OR of two latch-based gates that are never open together,
       pulse gate opened only after the synchronized scan_en is low.
     - ``make occ-sim`` (pulse count and width); ``make scan-sim`` (shift through both controllers
       of the placed netlist)
   * - R10
     - No mode times scan_en against the first capture pulse, which comes about 2 ns after scan_en
       reaches the OCC.
     - medium
     - The OCC waits 8 PLL cycles after its synchronizer, and shift timing bounds the scan_en tree
       to 5.7 ns.
     - ``make occ-sim``; shift-mode timing in sign-off (run 005)
   * - R11
     - While mclk is in reset, no register access gets an ack, so the management bus stalls.
     - medium
     - ID and STATUS are answered on the cfg_clk side, the rest once mclk has left reset.
     - Reference model; +test=reset_mclk
   * - R12
     - Capture insertion is 82 + 240 + 42 = 364 ps against 350 ps, four taps leave 117 um leaf reaches,
       and 72 gated branches gave 84 ps of skew.
     - high
     - 16-tap H-tree, gates only at tap level and balanced, SLVT clock cells, OCC budgeted at 85 ps,
       early clock estimation at placement. As built, the stock tree builder makes both fast trees,
       with early clock estimation (plan, Clocking).
     - ``make check-clocks`` on the routed design (runs 004 and 005, mclk insertion still 14 ps over
       at SS); ``make check-slvt``
   * - R13
     - L4 with a round trip to a shared tracker, a four-bank sum and a stall fanning out to the SRAM
       enables takes about 1.06 ns against about 925 ps.
     - high
     - Per-bank credit pools checked locally, forwarding select in L3, no stall in L4.
     - Placed timing at SS (runs 001 to 003); sign-off timing of run 005; ``make equivalence`` for the
       placed netlist against the RTL
   * - R14
     - 70 mW of macros give 2.6 to 5.4% drop at a 50 um bump pitch, and M6 and M8 barely join
       without M7.
     - medium
     - Sparse M7 straps, denser M8 and M9 over the north half, bumps at 40 um or less, IR on the
       first floorplan.
     - Run 002 (grid and supply pins); ``make check-floorplan``; sign-off's IR check
   * - R15
     - SRAM hold needs about five buffers on each of 2,008 inputs and scan adds about 3,300, so a
       50,000-cell design places at about 63,000 and every SRAM input path is 180 ps slower.
     - medium
     - SRAM clocks about 40 ps early within the skew target, input registers in the macro channels,
       write masks tied, size set from the first placement's ratio.
     - Cell counts of runs 001 and 003; SRAM clock advance in ``make check-clocks``; hold repair of
       run 004 (12,456 buffers after the tree, about three times the estimate)
   * - S1
     - A host evicts dirty X while a walk sends BISnp(X). The host answers clean, the fill reads X
       before the host's write reaches memory, and the old data is copied and committed.
     - high
     - Host rule: evict data is accepted by the memory controller before the evict header and
       before any clean BIRsp of the line. The fill waits for every snoop of the walk.
     - FAULT_EVICT_EARLY and FAULT_CLEAN_EARLY in the message model (M2, M3); reference model;
       +test=review, +test=murphi
   * - S2
     - After A is moved to B and C to the freed frame A, write-backs of A and copy writes to A
       carry the same mc_wr address with different meanings.
     - high
     - Host addresses on lk, the filter, MIG_SRC, fills and write-backs, physical frames on MIG_DST
       and copy writes, and mc_wr_phys set on copy writes.
     - Reference model; +test=review
   * - S3
     - Evict X then read own X from one host, while a victim recall of X sends the evict to the
       wait queue behind the read own. The replays reverse them and the filter loses the holder.
     - high
     - A wait-queue place is reserved at FIFO read and kept through replays, and a request waits
       behind every older request to its line.
     - FAULT_QUEUE_ORDER in both models (M5); reference model; +test=collide, +test=murphi
   * - S4
     - With mc_wr_ready low, a dirty victim write-back in the skid buffer frees its tracker entry,
       and the fill reads the old line. The last copy writes can also trail the remap.
     - high
     - A write-back's entry is freed, and drain counts done, only at the mc_wr handshake at the pins.
     - FAULT_FREE_EARLY in the message model (M4); reference model; +test=review, +test=murphi
   * - S5
     - lclk_rst_n clears the north port flops straight from the pin. lk_snp_valid falls inside its
       receivers' setup window, so a snoop can vanish with no outstanding bit and its slot hangs.
     - high
     - Assertion and release of lclk_rst_n are synchronized, and the level clears the north port
       control flops synchronously.
     - +test=reset_lclk over many reset phases (``make bench-seeds``, seeds 1 to 300); sign-off's
       clock-domain crossing check
   * - S6
     - Idle banks keep their four credits, so a page whose 32 snoops fall in one bank gets only 20
       at a time at depth 32, and 4 at a time at depth 16.
     - medium
     - A bank idle for 4 cycles returns unused credits, so a busy bank can use every entry the
       others do not hold. This held only for lines with one holder until the change of row B4.
     - Reference model; +test=cached at depths 16 and 32
   * - F1
     - A walk set that takes its turn in a bank with writing lookups in every cycle pushes a request
       past the next cycle with room. The request stays in L1 for 3 cycles and its lookup takes 8
       cycles, where the plan gave 1 cycle and 5. The walk set waits 6 cycles in the model, not 4.
     - medium
     - The specification gives the worst cases: 3 cycles in L1 and 8 cycles for the lookup. The RTL
       counts the requests started ahead of a walk set, not cycles, so a walk set waits up to 10
       cycles.
     - Waits check of the pipeline model's busy and starts runs, which count the turn in request
       starts and bound a walk set's wait at 10 cycles, FAULT_WALK_NO_TURN (P5); +test=murphi,
       +test=latency; the lookup probe's check of holds with a walk set's turn
   * - F2
     - With lk_cpl held back, a request that meets no other wait stays in L1 until the downstream
       FIFO has room for it, a wait that the interface specification did not list.
     - low
     - Listed among the waits, with a completion that finds the FIFO full at L5 replayed.
     - Pipeline model runs with host back-pressure; the held request of P3 in +test=murphi;
       +test=order
   * - F3
     - The plan's write-buffer room count (rows of L2 to L4 and the new lookup) is not the RTL's.
       Both keep the buffer from overflowing, but the plan's count holds a request in L1 for up to
       4 cycles.
     - low
     - The plan states the RTL's count: rows left after this cycle's write and the lookups in L3
       and L4, at most two. As built after V2, the count also takes in the lookup in L2, and the
       buffer has four rows.
     - Structure and waits checks of the pipeline model's busy and starts runs (bime_pipeline_busy,
       bime_pipeline_starts), FAULT_UNPACED; filter_bank_room_no_l4 and filter_bank_unpaced of
       ``make bench-fails``
   * - F4
     - A request held in L1 that keeps the result of its first check follows the walk of its page
       through L2 to L4 and installs a line in the set the walk has just cleared.
     - high
     - L1 makes its checks again in every cycle that a request stays there, and the walk starts
       once its slot has been busy for 4 cycles.
     - FAULT_WALK_OVERTAKES in the pipeline model (P3); +test=order, +test=murphi
   * - F5
     - A walk that waits for every request of its page, those in the wait queue included, waits for
       requests that wait for its slot, and neither moves.
     - high
     - The walk waits only for requests that passed L1 before the slot was marked busy.
     - FAULT_WALK_WAITS_QUEUE in the message model (M7); +test=murphi
   * - F6
     - A walk's BISnp of a line can follow that line's completion while the completion still waits
       in the downstream FIFO, since the walk does not wait for completions.
     - low
     - None needed. The rule that lk_snp waits for earlier completions on lk_cpl covers it, and the
       specification now says so.
     - FAULT_SNOOP_EARLY in the message model (M1 with a walk); +test=murphi
   * - F7
     - The block orders a completion after the recalls and write-backs of its line, which protects
       a host's read only if the host reads after taking the completion.
     - medium
     - Added to what the block relies on: a host reads a line's data only after taking its
       completion.
     - Message model, whose hosts read at the completion; the testbench's hosts read the same way
   * - V1
     - A host re-reads a line that it already shares. The lookup changes no state or presence, so
       the RTL writes nothing and the way keeps its NRU bit, where the specification cleared it on
       every lookup that left the way valid. The reference model then picks another victim than the
       RTL.
     - low
     - The specification now gives the RTL's rule: NRU bits change only in a row that a lookup
       writes, which it does only when it changes the state or presence of its way. A write for
       every lookup would take one of the bank's single-port SRAM cycles per lookup, halve the rate
       at which a bank takes lookups and keep the write buffer full, against the five-cycle lookup.
       The reference model follows the same rule.
     - Reference model (NRU only in written rows); +test=collide (victims after a sharer's re-read
       and after a second sharer's read), which fails on the faulted copy
       filter_bank_nru_every_lookup of ``make bench-fails``
   * - V2
     - Writing requests to one bank in consecutive cycles fill its two-row write buffer, since the
       bank has one SRAM port for reads and writes, and L1 holds the next request until a row is
       written. A walk set that takes its turn holds it once more. At RTL freeze a lookup took up
       to 7 cycles for room and 8 with a walk set's turn, where the requirements give five, and
       15.4% of the lookups of +test=collide took over five.
     - high
     - A request of the set that its bank started in the previous cycle starts as a follow. It
       reads nothing, takes the row of the lookup ahead and leaves its SRAM cycle to the write
       buffer, so it needs no room. The write buffer has four rows, other requests count the lookup
       in L2 when they check for room, and a walk set keeps two rows for requests until 4 requests
       have started ahead of it. A lookup now takes at most 6 cycles for room and 8 with a walk
       set's turn, and no lookup of +test=collide takes over five. The bound stays missed in a long
       run of writing requests to other sets of one bank, because one SRAM port takes at most one
       writing lookup every two cycles.
     - The lookup probe's checks in ``make bench`` (a hold for room beyond 1 cycle, or beyond 3
       with a walk set's turn, a request of the set in L2 held for room, a row pushed into four
       full rows); the port bursts of +test=collide (one set) and +test=latency (one bank);
       filter_bank_no_follow, filter_bank_follow_stale, filter_bank_unpaced,
       filter_bank_room_no_l4, filter_follow_needs_room and filter_walk_turn_kept of ``make
       bench-fails``; the pipeline model's busy and starts runs, FAULT_FOLLOW_STALE,
       FAULT_FOLLOW_NO_ROOM_WRITE, FAULT_UNPACED and FAULT_WALK_NO_SPARE
   * - B1
     - Software posts 22 commands and reads no MIG_CPL. 8 completions fill the completion queue, 4
       slots wait to commit, 8 commands fill the command queue and the 21st waits outside it. The
       22nd MIG_DST write waits for the 21st to enter the queue, which drains only as slots commit
       into places that only a MIG_CPL read on the same port frees, so the port hangs until
       cfg_rst_n.
     - high
     - A MIG_DST write that finds the command before it waiting outside a full queue is answered at
       once without posting, and MIG_DST[31] shows the refusal. The block holds at most 21 commands
       with no completion read.
     - +test=review (refused_commands); reference model (mig_dst_refused_behind_held_command)
   * - B2
     - A MIG_SRC, MIG_DST or MIG_CPL access whose reg_req rises just before mclk_rst_n falls is
       acknowledged 5 to 9 ns after the fall, while mclk is in reset, because the cfg_clk side
       learned of the reset through two synchronizer flops. The reset then discards the posted
       command, and the read pops a queue that the reset has cleared.
     - medium
     - A reset synchronizer of mclk_rst_n on cfg_clk clears the cfg_clk side's view of mclk
       readiness as the reset is asserted, and the answer of an access that crossed into mclk
       waits for that view too. The access is carried out after the sweep against the cleared
       state.
     - +test=reset_mclk (accesses_across_mclk_reset); sign-off's clock-domain crossing check
   * - B3
     - INJECT is set and two request lookups that write their rows reach L4 in consecutive cycles,
       in one bank or two. Both entries are written with inverted parity, because injection closed
       only two cycles after the lookup that used it.
     - low
     - The banks' registered report of the use closes injection from the next cycle.
     - +test=errors (inject_used_once)
   * - B4
     - A walk's line with several holders waits until its bank's pool covers all of them, and banks
       that only walk keep their credits. A walk of 17 snoops in one bank presents 13 to 15 of 16
       entries before an answer, and 32 snoops on three-host lines take three round trips at
       depth 16.
     - medium
     - A walk set takes no credit in L4. Its record takes the credits its bank holds, lowest hosts
       first, and keeps the other holders until more come. Walk activity does not keep a bank
       active, and a bank with a walk record waiting passes the top-up turn on after each credit.
     - +test=cached (walk_round_trips) at depths 16 and 32; reference model (walk_uses_every_entry)
   * - B5
     - INJECT is set and a second write of INJECT = 1 reaches mclk in the cycle in which the filter
       reports a bank's use of the first. The write wins over the clear, so INJECT reads 1, but the
       filter's flag of the use cleared only while INJECT was 0, so no later lookup took injection
       until INJECT was written 0 or mclk reset.
     - low
     - The filter closes injection only in the two cycles before the register file clears INJECT,
       and from then on INJECT alone opens it (interface specification, Where requests meet,
       INJECT and its use).
     - +test=errors (inject_rewritten_during_use); filter_inject_rewrite_closed of ``make
       bench-fails``

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Cases it drives
   * - workload
     - Sustained uncached migrations with four slots busy, which measure the page rate and give the
       activity for power
   * - cached
     - Cached pages, one of them with every fourth line held by two hosts, all in bank 0, walks
       beside request recalls, and in each bank the credit pool topped up from freed entries while
       the bank is busy in L1
   * - collide
     - Hot lines and an over-full set, a request right behind a lookup that picks its line as victim,
       evict and read own of one line behind a victim choice, the victims that NRU names after
       lookups that change nothing, six requests replayed one behind another on one line, and in
       each bank eight reads back to back to one set, each within the no-wait bound at the pins
   * - order
     - A snoop behind a completion that lk_cpl holds back, requests to a page in the cycle its
       command is taken, back-to-back recalls in two banks behind a full wait queue, and a walk
       that starts beside a sharer's own recall
   * - latency
     - Lookup latency at the pins of requests that meet no wait, against the interface
       specification's 16 lclk cycles, and in each bank eighteen reads to as many sets, six back to
       back and then one every second cycle, each within one lclk cycle more
   * - errors
     - Bad opcodes, stray, duplicate and erroneous responses (a duplicate while its write-back waits
       for mc_wr), parity injection and the error registers, and lookups that change no field and
       so leave a bad row unwritten
   * - review
     - Evictions crossing a migration, a remap that reuses a freed frame, write-backs and page copies
       under mc_wr back-pressure, a full completion queue
   * - random
     - Mixed random traffic with migrations of the pages in use and varying back-pressure
   * - reset_mclk, reset_lclk, reset_cfg
     - Each reset alone in mid-traffic (lclk between the beats of a dirty answer and at many phases
       against lk_snp) and an access in the first cycle after release (the ID read of reset_cfg
       acknowledged at the fourth cfg_clk edge), and in reset_mclk the capture pulses that close
       the north ports after a scan_en pulse in test mode
   * - murphi
     - The counterexamples of both Murphi models, M1 to M7 and P1 to P5, each driven at the ports
