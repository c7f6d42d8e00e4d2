Sheathbill-BIME Murphi models
=============================

The filter, the tracker, page migration and the ordering of the link are checked by two small
Murphi models in ``model/murphi``. The message model, ``bime_messages.m``, takes each message and
each lookup as one step, and checks ownership, data, order and progress with two caching hosts. The
pipeline model, ``bime_pipeline.m``, runs one filter bank's lookup pipeline L1 to L5 one mclk cycle
per step, with its start rules, write buffer, forwarding, wait queue and walks, and checks that it
gives every lookup the effect that the message model assumes.

``make model`` builds each run with rumur, compiles the verifier with ``gcc -std=c11 -O2 -mcx16``
and runs it on 4 threads. It fails on any error, on a missing tool and on a run longer than five
minutes. ``make model-faults`` seeds each fault listed below in turn and fails unless every one
gives a counterexample. Neither target installs anything, and rumur comes from the Debian package
of that name. The figures below come from rumur 2025.02.02 on the project's machine.

Message model
-------------

Two hosts each keep a cache state (I, S, E or M) for three lines. Lines A and B lie in page P, in
sets 0 and 1, and line C lies in page Q, in set 0. The filter has one way per set, so C and A
compete for a way and a read of one recalls the other as victim. The tracker has two entries. The
wait queue has two places, the downstream FIFO one entry, and the lk_cpl and lk_snp output
registers are modelled as such, with a snoop loaded only while no completion waits in its register.
One page slot migrates P as often as the sequencer takes the command: walk of both sets, wait for
the walk's snoops and for every other recall of the page, fill, then drain and remap as one step.

A host may write a line it holds exclusive. To drop a modified line it sends its write-back to the
memory controller, and the evict on lk_req only once the write-back has been accepted. It answers
a snoop dirty if it held the line modified, and otherwise clean, but not before a write-back of that
line has been accepted. A host keeps one request open at a time, and may follow an evict of a line
with a read of the same line. Line B is only read shared, so its set adds clean page recalls and
little else.

Data is kept as one flag per copy that says whether the copy holds the newest version of its line.
A write clears the flag on every other copy, in memory, in the page buffer, in a write-back, in a
response and in a tracker entry, so any number of writes is covered by one bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Meaning
   * - One writer or many readers
     - A host in E or M is the only host holding the line
   * - Filter presence covers every holder
     - A host holding a line has its presence bit set, or a snoop of that host and line is open
   * - Exclusive entry has one holder
     - An exclusive filter entry has exactly one presence bit
   * - Every cached copy is the newest
     - A host that installs a line reads the newest data from memory
   * - Migrated page keeps the newest data
     - At the remap each line of the destination frame holds the newest version
   * - No line of a copied page is cached
     - From the fill to the remap no host holds a line of the page
   * - Order
     - No request takes effect while an older request to its line waits
   * - Unexpected messages
     - A completion without its request, a read completion for a line already held, a second snoop
       before the answer, a response to a tag not outstanding and a merge with no slot waiting are
       errors
   * - Progress
     - From every state a state is reachable in which every request has completed, and one in which
       the slot is free. No state can only repeat itself

Pipeline model
--------------

The model holds one bank. Its modelled set has one way, which holds X (page P) or V (page Q). Lines
A and B stand for two other sets of the bank. Every request to them is a read own of a line that no
other request uses, so their rows are not kept, but they use the SRAM port and the write buffer like
any other lookup, and a request to A can follow another one to A. A walk visits the modelled set and
up to 15 other sets, split in any way between those below and those above it, and no request goes to
the walk's other sets. Each step is one mclk cycle of the following.

- L1, the head register: tracker line match, busy page, and an older request to its line anywhere
  in L2 to L5 or the wait queue. The checks are made again in each cycle that a request stays in
  L1, and a request that meets one goes to its wait-queue place without a bank access. A request
  starts only while the downstream FIFO can take its completion and those of every request in L2
  to L5, and only under the start rules below.
- L2: the lookup in L2 reads the SRAM at the end of the cycle, unless it is a follow. In a cycle
  without a read the write buffer writes its oldest row.
- L3: the SRAM output is valid only in this cycle, and using it in any other cycle is an error. The
  L4 row register takes the newest row of the set. That is the row that L4 writes in this cycle,
  else for a follow the row that L4 holds, else the youngest write-buffer row of the set, else the
  SRAM output.
- L4: compare, victim, new row, the repeated tracker line match and the credit check. A new row
  enters the write buffer and the snoops enter the tracker at the end of the cycle, so both are
  seen by L1 and L4 from the next cycle.
- L5: completion push, entry into the wait queue, or the walk set's result.

The bank starts at most one lookup a cycle. A request to the set of the lookup in L2 starts as a
follow and needs no write-buffer room. Any other request starts only while the rows left in the
write buffer after this cycle's write, together with the lookups in L2, L3 and L4, number at most
four.

A walk becomes active once no request of its page is in L1 to L5, and then offers its sets one at a
time, lowest first. A walk set takes a start that no request wants, and only while the rows left
and the lookups in L3 and L4 number at most two, so that two rows stay free for requests. Each
request that starts ahead of a waiting walk set is counted. After 4 of them the set has its turn.
It takes the next start for which a request would have room, ahead of the request in L1, and no
request follows until it has started.

Wait-queue places are held in age order from FIFO read to completion, and the FIFO is read only
while a place is free. The oldest waiting request whose cause has cleared, and that has no older
request to its line, is replayed ahead of the FIFO. The tracker frees entries, the host takes
completions and the slot commits between cycles, in any order.

The model keeps a reference row, to which every L4 write is applied in order, and checks the
following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Meaning
   * - Same-set update reaches the next lookup
     - Every lookup in L4 works on the reference row
   * - Recall (R2)
     - No request takes effect while its line has an open snoop
   * - Walk (R3)
     - No request to a page takes effect after the walk of that page has passed L4
   * - Order (S3)
     - No request takes effect before an older request to its line
   * - Structure
     - The write buffer never overflows, no completion is pushed into a full downstream FIFO, and
       the SRAM output is used only in the cycle after a read
   * - Waits
     - A request that meets none of the wait causes stays in L1 for at most L1_HOLD_LIMIT cycles,
       or L1_TURN_HOLD_LIMIT if a walk set takes its turn while the request is held. A walk set
       waits at most WALK_HOLD_LIMIT cycles for its start
   * - Progress (R4)
     - From every state a state is reachable with no request in the block and the slot free

The limits are 1 and 3 cycles, the holds that the interface specification gives (a lookup of at
most 6 and 8 cycles from FIFO read to completion push), and 10 cycles for a walk set, as the plan
derives it (Sheathbill-BIME plan, Lookup pipeline). Each is the tightest that passes, since a limit
of 0, 2 or 9 gives a counterexample in bime_pipeline_starts.

No single size checks all of this within five minutes, so five runs cover the pipeline. Every run
has two tracker entries and a downstream FIFO of two entries.

.. list-table::
   :header-rows: 1
   :widths: 24 48 14 14

   * - Run
     - Settings
     - States
     - Time
   * - bime_pipeline
     - 2 places, every request kind, sets A and B, host back-pressure, walk of the modelled set
     - 1,951,486
     - 85 s
   * - bime_pipeline_progress
     - 2 places, no read shared, no other sets, host back-pressure, walk of the modelled set,
       progress check
     - 191,137
     - 40 s
   * - bime_pipeline_load
     - 3 places, X and V only, no read shared, no back-pressure, walk of the modelled set
     - 2,098,319
     - 53 s
   * - bime_pipeline_busy
     - 5 places with at most one request to the modelled set, no read shared, set A, no
       back-pressure, walks of 3 sets
     - 2,595,964
     - 40 s
   * - bime_pipeline_starts
     - 6 places of requests to sets A and B only, no back-pressure, walks of 16 sets
     - 859,749
     - 20 s

The message model explores 1,842,533 states in 87 s. Every run uses 4 threads, and each time
includes about 15 s of compiling the verifier. ``make model`` takes 7 min 03 s in all, and ``make
model-faults`` 5 min 53 s.

What the models leave out
-------------------------

- The request FIFO and the response FIFO. A host's request is looked up as it is sent, and its
  response is taken by the tracker as it is sent. Both FIFOs keep order, so they only add delay,
  which the hosts' own timing already covers.
- The copy engine's steps. The fill is one step and the drain with the remap is another.
- Page Q's migration, a second slot, the command queue and the completion queue.
- The banks' credit pools. Free tracker entries stand for the pool of the one bank.
- A walk record granted in part. The model's walk set is tried again until the free entries cover
  all its holders, where the RTL's record takes the credits its bank holds and keeps the rest of
  the holders, with the line still matched as under recall, until more credits come.
- In the pipeline model, the other banks, NRU (the one way is the victim) and the snoops' share of
  the downstream FIFO.
- A request that meets an L1 check parks without using its bank. In the RTL it still starts, is
  killed, and counts among the request starts ahead of a walk set.
- Requests to other sets are read own only and always write. The walk's other sets always write,
  are never tried again for credits and never share a set with a request.
- The walk starts once no request of its page is in L1 to L5, where the RTL starts it when the
  slot has been busy for 4 cycles.
- Bad opcodes, stray and erroneous responses, parity, the reset sweep and every reset.
- Sizes. Two hosts, two or three lines, one way, two tracker entries and two or three places are
  the smallest at which the cases of the design review meet. The start rules are checked with five
  places beside walks of three sets, at most one of them holding a request to the modelled set, and
  with six places of requests to other sets beside walks of 16 sets. Runs with more requests to
  the modelled set beside walks of other sets, or with requests to other sets in the three-place
  load run, went past 300 s and 10 million states and are not run. The start-rules run with host
  back-pressure passes (3,132,909 states in 69 s) but is not part of ``make model``.

What the writer decided
-----------------------

- A host reads the data of a line when it takes the line's completion on lk_cpl. The block's
  ordering of completions after recalls and write-backs only protects a read that is made after
  its completion is issued.
- A recall or an evict that leaves an entry with no holder frees the way.
- L1's checks are made again in every cycle a request stays in L1, as the RTL's kill signal does.
- A new row enters the write buffer, and the lookup's snoops enter the tracker, at the end of L4.
- A place freed by a completion in L5 can be taken by a FIFO read in the same cycle.
- A waiting request whose cause was too few credits is eligible again once any entry is free.
- A walk set's turn comes after 4 request starts, as in the RTL, but the waits check counts its
  wait in cycles, every cycle that it wants a start and does not get one.

What the models found
---------------------

With the rules of the specification in place both models pass. Every seeded fault below gives a
counterexample. Each fault down to FAULT_WALK_NO_TURN is also a case of the bench run +test=murphi.
The last four take out start rules of the filter bank. FAULT_FOLLOW_STALE and FAULT_UNPACED are also
faults of the RTL in ``make bench-fails`` (filter_bank_follow_stale and filter_bank_unpaced), and
the other two have no case in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Fault
     - Review
     - Rule left out
     - Check that fails
   * - FAULT_SNOOP_EARLY
     - R1
     - lk_snp waits for earlier completions on lk_cpl
     - Filter presence covers every holder
   * - FAULT_EVICT_EARLY
     - S1
     - Evict header after the write-back is accepted
     - Every cached copy is the newest
   * - FAULT_CLEAN_EARLY
     - S1
     - Clean answer after the write-back is accepted
     - Every cached copy is the newest, and without that check migrated page keeps the newest data
   * - FAULT_FREE_EARLY
     - S4
     - Write-back entry freed at the mc_wr handshake at the pins
     - Every cached copy is the newest, and without that check migrated page keeps the newest data
   * - FAULT_QUEUE_ORDER
     - S3
     - A request waits behind older waiting requests to its line
     - Order, and without that check filter presence covers every holder
   * - FAULT_FILL_EARLY
     - R3
     - Fill waits for other recalls of the page
     - No line of a copied page is cached
   * - FAULT_WALK_WAITS_QUEUE
     -
     - Walk waits only for requests of its page in L1 to L5
     - Progress (deadlock)
   * - FAULT_NO_L4_MATCH
     - R2
     - L4 repeats the tracker line match
     - Recall
   * - FAULT_WALK_OVERTAKES
     - R3
     - Walk start rule, and L1 checks repeated while a request is held
     - Walk
   * - FAULT_PLACE_AT_PARK
     - R4
     - Place reserved at FIFO read and kept through replays
     - Deadlock
   * - FAULT_QUEUE_ORDER (pipeline)
     - S3
     - Same as above, in L1 and in the replay choice
     - Order
   * - FAULT_NO_L4_FORWARD
     -
     - Forwarding of the row that L4 writes in the same cycle
     - Same-set update reaches the next lookup
   * - FAULT_WALK_NO_TURN
     -
     - A walk set takes a start after 4 request starts ahead of it
     - Waits, a walk set beyond 10 cycles (bime_pipeline_starts)
   * - FAULT_FOLLOW_STALE
     - V2
     - A follow takes the row of the lookup ahead in L4, not the SRAM output
     - Same-set update reaches the next lookup
   * - FAULT_FOLLOW_NO_ROOM_WRITE
     - V2
     - The write buffer writes a row in the SRAM cycle of a follow
     - Structure (overflow) or waits (a hold beyond 1 cycle), which one varies between runs on 4
       threads (bime_pipeline_busy)
   * - FAULT_UNPACED
     - V2
     - Requests count the lookup in L2 when they check for room
     - Waits, a hold beyond 1 cycle (bime_pipeline_starts)
   * - FAULT_WALK_NO_SPARE
     - V2
     - A walk set without its turn leaves two rows for requests
     - Waits, a hold beyond 1 cycle (bime_pipeline_starts)

The models also found the following. The specification and the RTL have taken up each one
(Sheathbill-BIME design review, rows F1 to F7, and V2 for the start rules).

- The waits of a request with no wait cause add up. Write-buffer room alone holds a request in L1
  for at most 1 cycle, but a walk set that takes its turn can hold it for its own start and for
  its row's write as well, so the request stays in L1 for up to 3 cycles. The lookup then takes at
  most 8 cycles from FIFO read to completion push instead of 6. A walk set's turn comes after 4
  request starts, and with holds for room between them it waits up to 10 cycles for its start.
- A full downstream FIFO (lk_cpl or lk_snp held back) also holds a request in L1. The interface
  specification now lists this wait, without a bound.
- Every start rule is needed for the 1-cycle hold. If the room count leaves out the lookup in L2,
  writing requests to other sets start in bursts and a later one is held beyond 1 cycle. A follow
  can start without room only because the write buffer writes a row in the follow's SRAM cycle.
  Without that write the buffer overflows or a request is held beyond 1 cycle. A walk set that
  starts without its turn must leave two rows for requests, or the next request is held beyond 1
  cycle.
- The walk's wait for requests of its page in L1 to L5 is needed only if a request held in L1 keeps
  the result of its first check. With the checks made again every cycle, a walk set always follows
  such a request through L2 to L4 and sees its row by forwarding. The seeded fault needs both rules
  taken out. The plan states that L1's checks are repeated in each cycle.
- The walk must not wait for requests of its page that are in the wait queue, or the page and the
  requests wait for each other.
- A walk's BISnp can follow a completion of the same line that is still in the downstream FIFO,
  since the walk waits only for L1 to L5. The rule that lk_snp waits for earlier completions
  covers it, and case M1 of +test=murphi drives it with a walk as well.
- A victim recall of a line of page P can start after P's command is taken and before the walk
  reaches that set. The fill's wait for every other recall of the page covers it.
- The host's read of a line's data must follow the line's completion. The interface
  specification lists this among what the block relies on.
