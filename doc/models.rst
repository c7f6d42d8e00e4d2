Sheathbill-BIME Murphi models
=============================

The filter, the tracker, page migration and the ordering of the link are checked by two small
Murphi models in ``model/murphi``. The message model, ``bime_messages.m``, takes each message and
each lookup as one step, and checks ownership, data, order and progress with two caching hosts. The
pipeline model, ``bime_pipeline.m``, runs one filter bank's lookup pipeline L1 to L5 one mclk cycle
per step, with its write buffer, forwarding, wait queue and walks, and checks that it gives every
lookup the effect that the message model assumes.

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

The model holds one bank with one set of one way, which holds X (page P) or V (page Q), and a line
OTHER that stands for the lines of the bank's other sets. OTHER lookups use the SRAM port and the
write buffer like any other, but their rows are not kept. Each step is one mclk cycle of the
following.

- L1, the head register: tracker line match, busy page, and an older request to its line anywhere
  in L2 to L5 or the wait queue. The checks are made again in each cycle that a request stays in
  L1, and a request that meets one goes to its wait-queue place without a bank access. A request
  enters L2 only while the write buffer has room and the downstream FIFO can take its completion
  and those of every request in L2 to L5.
- L2: the lookup in L2 reads the SRAM at the end of the cycle. Without a read, the write buffer
  writes its oldest row.
- L3: the SRAM output is valid only in this cycle, and using it in any other cycle is an error. The
  L4 row register takes the newest row of the set: the row that L4 writes in this cycle, else the
  youngest write-buffer row of the set, else the SRAM output.
- L4: compare, victim, new row, the repeated tracker line match and the credit check. A new row
  enters the write buffer and the snoops enter the tracker at the end of the cycle, so both are
  seen by L1 and L4 from the next cycle.
- L5: completion push, entry into the wait queue, or the walk set's result.

Wait-queue places are held in age order from FIFO read to completion, and the FIFO is read only
while a place is free. The oldest waiting request whose cause has cleared, and that has no older
request to its line, is replayed ahead of the FIFO. A walk set starts once no request of its page is
in L1 to L5, takes a read slot that L1 leaves free, and takes one from L1 after waiting 4 cycles.
The tracker frees entries, the host takes completions and the slot commits between cycles, in any
order.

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
     - A request that meets none of the wait causes stays in L1 at most L1_HOLD_LIMIT cycles, and a
       walk set waits at most WALK_HOLD_LIMIT cycles for its read slot
   * - Progress (R4)
     - From every state a state is reachable with no request in the block and the slot free

Four runs cover the pipeline, since no single size checks all of this within five minutes.

.. list-table::
   :header-rows: 1
   :widths: 26 46 14 14

   * - Run
     - Settings
     - States
     - Time
   * - bime_pipeline
     - 2 places, every request kind, other sets, host back-pressure
     - 1,727,770
     - 61 s
   * - bime_pipeline_progress
     - 2 places, no read shared, no other sets, progress check
     - 191,137
     - 27 s
   * - bime_pipeline_load
     - 3 places, no read shared, other sets, no back-pressure
     - 3,542,817
     - 112 s
   * - bime_pipeline_load_short
     - as bime_pipeline_load, with the shorter room count
     - 5,727,738
     - 184 s

The message model explores 1,842,533 states in 98 s. Every run uses 4 threads.

What the models leave out
-------------------------

- The request FIFO and the response FIFO. A host's request is looked up as it is sent, and its
  response is taken by the tracker as it is sent. Both FIFOs keep order, so they only add delay,
  which the hosts' own timing already covers.
- The copy engine's steps. The fill is one step and the drain with the remap is another.
- Page Q's migration, a second slot, the command queue and the completion queue.
- The banks' credit pools. Free tracker entries stand for the pool of the one bank.
- In the pipeline model, the other banks, NRU (the one way is the victim), the walk's other 15 sets
  of the bank and the snoops' share of the downstream FIFO.
- Bad opcodes, stray and erroneous responses, parity, the reset sweep and every reset.
- Sizes. Two hosts, two or three lines, one way, two tracker entries and two or three places are
  the smallest at which the cases of the design review meet. The pipeline's wait bounds are
  checked with at most three requests from FIFO read to completion, and with up to seven when
  every request is for another set of the bank (a run outside ``make model``).

What the writer decided
-----------------------

- A host reads the data of a line when it takes the line's completion on lk_cpl. The block's
  ordering of completions after recalls and write-backs only protects a read that is made after
  its completion is issued.
- A recall or an evict that leaves an entry with no holder frees the way.
- L1's checks are made again in every cycle a request stays in L1, as the RTL's kill signal does.
- A new row enters the write buffer, and the lookup's snoops enter the tracker, at the end of L4.
  The plan's L5 entry "write of the new row into the write buffer" is read as the row that entered
  at that edge.
- A place freed by a completion in L5 can be taken by a FIFO read in the same cycle.
- A waiting request whose cause was too few credits is eligible again once any entry is free.
- The walk's wait counter counts every cycle the walk set is ready and not in L2.

What the models found
---------------------

With the rules of the specification in place both models pass. Every seeded fault below gives a
counterexample, and each one is also a case of the bench run +test=murphi.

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
     - A walk set that has waited 4 cycles takes the read slot
     - Waits (bime_pipeline_load)

The models also found the following, which the specification or the RTL must take up.

- The waits of a request with no wait cause add up. Without walks the write buffer holds a
  request in L1 for at most 2 cycles, as the plan says. A walk set that takes its turn can push the
  request past the next cycle with room, so the request stays in L1 for up to 4 cycles with the
  plan's room count and up to 3 with the shorter count. The lookup then takes at most 9 or 8 cycles
  from FIFO read to completion push instead of 5. A walk set waits at most 6 cycles for its read
  slot: 4 cycles, then up to 2 more until the write buffer has room.
- A full downstream FIFO (lk_cpl or lk_snp held back) also holds a request in L1, which the
  interface specification's list of waits does not name.
- The plan's room count (rows of L2 to L4 plus the new lookup) and the RTL's shorter count (rows
  left after this cycle's write plus the lookups in L3 and L4) both keep the write buffer from
  overflowing. The plan should state the count that the RTL uses.
- The walk's wait for requests of its page in L1 to L5 is needed only if a request held in L1 keeps
  the result of its first check. With the checks made again every cycle, a walk set always follows
  such a request through L2 to L4 and sees its row by forwarding. The seeded fault needs both rules
  taken out. The plan should say that L1's checks are repeated in each cycle.
- The walk must not wait for requests of its page that are in the wait queue, or the page and the
  requests wait for each other.
- A walk's BISnp can follow a completion of the same line that is still in the downstream FIFO,
  since the walk waits only for L1 to L5. The rule that lk_snp waits for earlier completions
  covers it, and the order run of the testbench should include this form.
- A victim recall of a line of page P can start after P's command is taken and before the walk
  reaches that set. The fill's wait for every other recall of the page covers it.
- The host's read of a line's data must follow the line's completion. The interface
  specification's list of what the block relies on should say so.
