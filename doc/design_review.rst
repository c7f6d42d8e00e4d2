Sheathbill-BIME design review
=============================

The plan was reviewed twice by readers who had only the requirements and the plan, each working
concrete cases through it. Every fault below was shown by such a case, and the plan was changed
before any design work. Rows R1 to R15 come from the first review and S1 to S6 from the second.

Tests are named by their testbench plusarg (+test=NAME). "Reference model" means a directed case in
the reference model's self-test, and "message model" the Murphi model of the filter, tracker, slot
and link messages.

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
     - message model; +test=order
   * - R2
     - A lookup of V passes L1 while an older lookup in L4 picks V as its victim. The younger one
       misses V by forwarding, installs it and completes before V's dirty write-back.
     - high
     - L4 repeats the tracker line match, which sees entries that older lookups allocated. A match
       writes nothing and the request waits.
     - message model; +test=collide
   * - R3
     - A read own of X in page P passes L1 in the cycle a slot takes P. The walk clears X's set first,
       then the request installs X, and no snoop is ever sent for it.
     - high
     - The walk starts only when no request of P is in the pipeline, and the fill waits for every
       other recall of P.
     - +test=order
   * - R4
     - With a single replay register, a parked request and a request stalled in L4 in another bank
       block each other and every walk in that bank.
     - high
     - 8-entry wait queue, oldest ready request replayed first, FIFO read only while the queue has
       room.
     - message model deadlock check; +test=order
   * - R5
     - The five-cycle lookup fails in ordinary traffic. A single-port bank cannot read and write in
       one cycle, walks hold a bank for up to 32 cycles, and an L4 stall holds it too.
     - high
     - Two-row write buffer with reads first, walks in free read slots, per-bank credits with no L4
       stall, waits listed with their worst cases.
     - +test=latency
   * - R6
     - An lclk reset between the two beats of a dirty BIRsp clears the beat state, so the second beat
       is written as a first beat and the dirty data is lost.
     - high
     - Beat state and outstanding bits are cleared only by the mclk reset. The link holds a started
       response across its reset.
     - +test=reset_lclk
   * - R7
     - A duplicate dirty BIRsp overwrites dirty rows that wait for mc_wr, and the corrupted line goes
       to memory.
     - high
     - Outstanding bit per tag on the lclk side. A response to a tag not outstanding writes nothing
       and is counted as stray.
     - +test=errors
   * - R8
     - lk_req_ready drops only after the mclk reset is synchronized, so requests taken meanwhile are
       lost, and FIFO lclk halves leave reset on mclk timing.
     - high
     - Each reset reaches other-domain flops through a synchronizer of that domain. Nothing that
       holds an accepted transfer is cleared by the lclk reset.
     - +test=reset_mclk, +test=reset_lclk, +test=reset_cfg
   * - R9
     - scan_en falls while scan_clk is high. A synchronizing mux loses the two PLL pulses, lets a
       scan_clk edge through or cuts a runt pulse.
     - high
     - OCC output mux on test_mode only, OR of two latch-based gates that are never open together,
       pulse gate opened only after the synchronized scan_en is low.
     - controller testbench with a pulse-width check
   * - R10
     - No mode times scan_en against the first capture pulse, which comes about 2 ns after scan_en
       reaches the OCC.
     - medium
     - The OCC waits 8 PLL cycles after its synchronizer, and shift timing bounds the scan_en tree
       to 5.7 ns.
     - controller testbench; shift-mode timing in sign-off
   * - R11
     - While mclk is in reset, no register access gets an ack, so the management bus stalls.
     - medium
     - ID and STATUS are answered on the cfg_clk side, the rest once mclk has left reset.
     - +test=reset_mclk
   * - R12
     - Capture insertion is 82 + 240 + 42 = 364 ps against 350 ps, four taps leave 117 um leaf reaches,
       and 72 gated branches gave 84 ps of skew.
     - high
     - 16-tap H-tree, gates only at tap level and balanced, SLVT clock cells, OCC budgeted at 85 ps,
       early clock estimation at placement.
     - clock script on the first placed design and after the tree; sign-off clocks
   * - R13
     - L4 with a round trip to a shared tracker, a four-bank sum and a stall fanning out to the SRAM
       enables takes about 1.06 ns against about 925 ps.
     - high
     - Per-bank credit pools checked locally, forwarding select in L3, no stall in L4.
     - placed timing at SS of the first netlist
   * - R14
     - 70 mW of macros give 2.6 to 5.4% drop at a 50 um bump pitch, and M6 and M8 barely join
       without M7.
     - medium
     - Sparse M7 straps, denser M8 and M9 over the north half, bumps at 40 um or less, IR on the
       first floorplan.
     - IR run on the first floorplan; sign-off ir
   * - R15
     - SRAM hold needs about five buffers on each of 2,008 inputs and scan adds about 3,300, so a
       50,000-cell design places at about 63,000 and every SRAM input path is 180 ps slower.
     - medium
     - SRAM clocks about 40 ps early within the skew target, input registers in the macro channels,
       write masks tied, size set from the first placement's ratio.
     - cell counts at first synthesis and placement; hold at FF after the tree
   * - S1
     - A host evicts dirty X while a walk sends BISnp(X). The host answers clean, the fill reads X
       before the host's write reaches memory, and the old data is copied and committed.
     - high
     - Host rule: evict data is accepted by the memory controller before the evict header and
       before any clean BIRsp of the line. The fill waits for every snoop of the walk.
     - message model; reference model; +test=review
   * - S2
     - After A is moved to B and C to the freed frame A, write-backs of A and copy writes to A
       carry the same mc_wr address with different meanings.
     - high
     - Host addresses on lk, the filter, MIG_SRC, fills and write-backs, physical frames on MIG_DST
       and copy writes, and mc_wr_phys set on copy writes.
     - reference model; +test=review
   * - S3
     - Evict X then read own X from one host, while a victim recall of X sends the evict to the
       wait queue behind the read own. The replays reverse them and the filter loses the holder.
     - high
     - A wait-queue place is reserved at FIFO read and kept through replays, and a request waits
       behind every older request to its line.
     - message model; reference model; +test=collide
   * - S4
     - With mc_wr_ready low, a dirty victim write-back in the skid buffer frees its tracker entry,
       and the fill reads the old line. The last copy writes can also trail the remap.
     - high
     - A write-back's entry is freed, and drain counts done, only at the mc_wr handshake at the pins.
     - reference model; +test=review
   * - S5
     - lclk_rst_n clears the north port flops straight from the pin. lk_snp_valid falls inside its
       receivers' setup window, so a snoop can vanish with no outstanding bit and its slot hangs.
     - high
     - Assertion and release of lclk_rst_n are synchronized, and the level clears the north port
       control flops synchronously.
     - +test=reset_lclk over many reset phases; sign-off CDC check
   * - S6
     - Idle banks keep their four credits, so a page whose 32 snoops fall in one bank gets only 20
       at a time at depth 32, and 4 at a time at depth 16.
     - medium
     - A bank idle for 4 cycles returns unused credits, so a busy bank can use every entry the
       others do not hold.
     - reference model; +test=cached at TRACKER_DEPTH 32 and 16

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Cases it drives
   * - order
     - A snoop behind a completion that lk_cpl holds back, requests to a page in the cycle its
       command is taken, back-to-back recalls in two banks behind a full wait queue
   * - collide
     - Hot lines and an over-full set, a request right behind a lookup that picks its line as victim,
       evict and read own of one line behind a victim choice
   * - latency
     - Lookup latency of requests that meet no wait, which must be 5 mclk cycles
   * - errors
     - Bad opcodes, stray, duplicate and erroneous responses (a duplicate while its write-back waits
       for mc_wr), parity injection and the error registers
   * - review
     - Evictions crossing a migration, a remap that reuses a freed frame, write-backs and page copies
       under mc_wr back-pressure
   * - cached
     - Cached pages, one of them with every fourth line held by two hosts, all in bank 0
   * - reset_mclk, reset_lclk, reset_cfg
     - Each reset alone in mid-traffic (lclk between the beats of a dirty answer and at many phases
       against lk_snp) and an access in the first cycle after release
