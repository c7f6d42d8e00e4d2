Sheathbill-BIME interface
=========================

Sheathbill-BIME keeps an inclusive snoop filter for the lines that four hosts cache from one DDR5
channel of a CXL memory expander, and moves 4 KB pages of that channel. Hosts send request headers
on the north edge and get a completion for each one. To keep the filter inclusive, the block recalls
lines with back-invalidate snoops (BISnp) and takes the host answers (BIRsp) with any dirty data. To
move a page, software writes a command into the register port. The block then recalls every cached
line of the page, merges the dirty data, copies the page through the memory-controller port on the
south edge and commits the remap.

This document gives what is seen at the ports and registers, which is enough to verify the block
from outside. Internal structure is in the plan. Where a rule names an internal signal, the signal
is one of the plan's and is given only so that a testbench can measure a figure.

Conventions
-----------

Every valid/ready interface follows one rule. A transfer happens at a rising edge of the port's
clock when valid and ready are both high. Once valid is high it stays high, with stable payload,
until the transfer. A ready may rise and fall at any time. Every output of the block (valid,
payload and ready) comes straight from a flop, and every ready input feeds only a two-entry skid
buffer. A transfer at the pins counts for both sides in every case, including the cycles around a
reset described under `Resets at the ports`_.

Addresses are line addresses (byte address bits 39:6, 34 bits). A page number is line address
bits 33:6 (28 bits), and the line index within the page is bits 5:0. In the filter, the bank is
line bits 1:0, the set is line bits 9:2 and the tag is line bits 33:10. The 64 lines of a page
therefore fall 16 to each bank, in the 16 sets whose bits 7:4 are the page's low four bits.

Every address on lk_req, lk_snp and mc_rd_req, the MIG_SRC register and mc_wr with mc_wr_phys low
is a host address, which the memory controller translates. MIG_DST and mc_wr with mc_wr_phys high
carry a physical frame, which the controller does not translate.

The parameter TRACKER_DEPTH (16 by default, 16 to 32 legal) sets the number of snoops that can be
outstanding. Snoop tags are 0 to TRACKER_DEPTH-1 and stay 5 bits wide at the ports.

Ports
-----

Memory controller, south edge, mclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - mc_rd_req_valid
     - out
     - 1
     - Read request for one 512-bit line (page fill only)
   * - mc_rd_req_ready
     - in
     - 1
     - Controller takes the read request
   * - mc_rd_req_addr
     - out
     - 34
     - Host line address ``{MIG_SRC, line index}``
   * - mc_rd_data_valid
     - in
     - 1
     - Read data, one transfer per read request, in request order
   * - mc_rd_data_ready
     - out
     - 1
     - Block takes read data
   * - mc_rd_data
     - in
     - 512
     - The line
   * - mc_wr_valid
     - out
     - 1
     - Write of one line (page copy or dirty write-back)
   * - mc_wr_ready
     - in
     - 1
     - Controller takes the write
   * - mc_wr_addr
     - out
     - 34
     - Line address, host or physical as mc_wr_phys says
   * - mc_wr_phys
     - out
     - 1
     - 1: page-copy write to ``{MIG_DST, line index}``, not translated. 0: write-back to a host address
   * - mc_wr_data
     - out
     - 512
     - The line
   * - mc_remap_valid
     - out
     - 1
     - Commit of one migration
   * - mc_remap_ready
     - in
     - 1
     - Controller takes the remap
   * - mc_remap_src
     - out
     - 28
     - Source host page
   * - mc_remap_dst
     - out
     - 28
     - Destination physical frame

Request and link ports, north edge, lclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - lk_req_valid
     - in
     - 1
     - Request header from a host
   * - lk_req_ready
     - out
     - 1
     - Block takes the request
   * - lk_req_host
     - in
     - 2
     - Requesting host
   * - lk_req_op
     - in
     - 2
     - 0 read shared, 1 read own, 2 evict, 3 not defined (bad opcode)
   * - lk_req_id
     - in
     - 6
     - Request identifier, returned with the completion and not checked
   * - lk_req_addr
     - in
     - 34
     - Host line address
   * - lk_cpl_valid
     - out
     - 1
     - Completion of one request
   * - lk_cpl_ready
     - in
     - 1
     - Link takes the completion
   * - lk_cpl_host
     - out
     - 2
     - Host of the completed request
   * - lk_cpl_id
     - out
     - 6
     - Identifier of the completed request
   * - lk_snp_valid
     - out
     - 1
     - BISnp, an invalidate of one line in one host
   * - lk_snp_ready
     - in
     - 1
     - Link takes the snoop
   * - lk_snp_host
     - out
     - 2
     - Host to snoop
   * - lk_snp_tag
     - out
     - 5
     - Snoop tag, returned with the response
   * - lk_snp_addr
     - out
     - 34
     - Host line address
   * - lk_rsp_valid
     - in
     - 1
     - One beat of a BIRsp
   * - lk_rsp_ready
     - out
     - 1
     - Block takes the beat
   * - lk_rsp_tag
     - in
     - 5
     - Tag of the snoop answered
   * - lk_rsp_dirty
     - in
     - 1
     - High on both beats of a dirty response, low on a clean one
   * - lk_rsp_last
     - in
     - 1
     - High on the last beat
   * - lk_rsp_data
     - in
     - 256
     - Beat 0 carries line bits 255:0, beat 1 carries bits 511:256. Ignored on a clean response

Register port and test pins, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - reg_req
     - in
     - 1
     - cfg_clk
     - Access request, four-phase
   * - reg_write
     - in
     - 1
     - cfg_clk
     - 1 write, 0 read
   * - reg_addr
     - in
     - 8
     - cfg_clk
     - Byte address. Bits 1:0 are ignored
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - Write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - Access done
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - Read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - Test mode. Held constant through a test, 0 in functional use
   * - scan_in
     - in
     - 8
     - scan_clk
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - Scan chain outputs. Tied low in RTL, driven by the chains after stitching

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Port
     - Edge
     - Frequency
     - Meaning
   * - mclk
     - south
     - 1.0 GHz
     - Main clock, from the memory-controller PLL, through its on-chip clock controller
   * - lclk
     - north
     - 1.0 GHz
     - Link clock, asynchronous to mclk, through its on-chip clock controller
   * - cfg_clk
     - west
     - 200 MHz
     - Register port clock, asynchronous. scan_clk replaces it in test mode
   * - scan_clk
     - west
     - 100 MHz
     - Test clock
   * - mclk_rst_n
     - west
     - async
     - mclk domain reset, active low. Device reset
   * - lclk_rst_n
     - west
     - async
     - lclk domain reset, active low. Makes the north ports idle and keeps their state
   * - cfg_rst_n
     - west
     - async
     - cfg_clk domain reset, active low. Clears the register port

The register port is a four-phase handshake. The requester raises reg_req with reg_write, reg_addr
and reg_wdata stable. The block raises reg_ack, with reg_rdata valid for a read. The requester then
drops reg_req, and the block drops reg_ack. The requester may raise reg_req again once it has seen
reg_ack low.

Requests and the filter
-----------------------

Each lk_req transfer is one request. Every request gets one completion on lk_cpl with its host and
id, and completions may leave in any order between different lines. The block does not check ids,
so a host that reuses an id must tell its completions apart itself.

The filter holds one 32-bit entry per cached line, in four banks of 256 sets by 8 ways.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - Parity, even over bits 30:0 (bit 31 is the XOR of bits 30:0)
   * - 30
     - NRU, set when the way was not recently used
   * - 29:28
     - State: 0 invalid, 1 shared, 2 exclusive, 3 not written by the block (handled as exclusive)
   * - 27:24
     - Presence, one bit per host (bit 24 is host 0)
   * - 23:0
     - Tag, line address bits 33:10

A free way holds all zeros. A request hits a way whose state is not 0 and whose tag matches. The
table gives the effect of one request by host h on line X. "Others" are the holders of X other
than h.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - Op
     - Entry of X before
     - Snoops
     - Result
   * - read shared
     - none
     - none
     - New entry, shared, presence h. Completes
   * - read shared
     - shared
     - none
     - h added to presence. Completes
   * - read shared
     - exclusive, others empty
     - none
     - No change (h keeps the line exclusive). Completes
   * - read shared
     - exclusive, others not empty
     - one to each of the others
     - The others are removed, and the entry is freed if no holder is left. The request waits, then
       is replayed and completes
   * - read own
     - none
     - none
     - New entry, exclusive, presence h. Completes
   * - read own
     - any, others empty
     - none
     - Exclusive, presence h. Completes
   * - read own
     - any, others not empty
     - one to each of the others
     - The others are removed, and the entry is freed if no holder is left. The request waits, then
       is replayed and completes
   * - evict
     - none, or h not present
     - none
     - No change. Completes
   * - evict
     - h present
     - none
     - h removed. The entry is freed if no holder is left. Completes
   * - bad opcode
     - any
     - none
     - No change and no parity count, which at the ports is the same as no filter access.
       ERR_OPCODE and ERR_FLAGS[2] count it once, when it is first read from the request FIFO. It
       waits like any request and completes in its FIFO place

A request that waits for its own snoops is replayed once every snoop of its line has finished (see
`Snoops and responses`_), and its replay then finds the entry as the table's next row. An evict of a
line that the filter no longer holds is normal, because a recall can cross it.

A new entry goes to the lowest-numbered free way of the set. In a full set it replaces the
lowest-numbered way whose NRU bit is set, or way 0 if no NRU bit is set. That line's holders each
get a BISnp (a victim recall), the new entry is written in the same row write, and the request
completes without waiting for the victim's answers.

A lookup writes its row only when it changes the state or presence of its accessed way (the hit way,
or the way that a new entry takes), and NRU bits change only in such a write. A walk set writes its
row only where it frees an entry. If the accessed way stays valid, the write clears its NRU bit, and
if no other valid way of the set has NRU set, every other valid way gets NRU set. A write that frees
the way (by an evict, a recall or a page walk) leaves the other NRU bits as they were. A lookup that
changes no state or presence, for example a read shared by a host that already shares the line,
writes nothing and leaves every NRU bit as it was. Each bank has one single-port SRAM pair, and a
write for every lookup would take its port from the next lookup. Every row write makes the parity of
all eight entries good.

Every lookup of a read shared, read own or evict (a request or a replay) and every set of a page
walk checks the parity of the row's entries. It counts one error in ERR_PARITY, and sets
ERR_FLAGS[0], for each entry whose state is not 0 and whose parity is wrong. The entry is still used
as read, and its parity is made good when the row is next written. A request that waits because of a
match at L1 (see `Figures for verification`_) counts nothing on that pass. A lookup that is replayed
after L4 (a recall met there, too few credits, or a full downstream FIFO) counts again on its
replay, and so does a walk set that is read again because its bank's last recall record still
waits, so a testbench checks exact counts
only where none of these can happen. Software treats a parity error as cause for a device reset.
While INJECT[0] is set, the next row write by a request lookup that leaves its accessed way valid
writes that entry with inverted parity and clears INJECT[0].

Snoops and responses
--------------------

Every BISnp is an invalidate. The host drops the line and answers with one BIRsp on lk_rsp. A clean
answer is one beat with lk_rsp_dirty low (lk_rsp_last is not checked and the data is ignored). A
dirty answer is two beats with no other beat between them. Idle cycles between them are allowed.
lk_rsp_dirty is high on both, beat 0 comes first, and lk_rsp_last is high on the second only. The
block takes the tag of a dirty answer from its first beat and does not check the second beat's tag
and dirty fields.

A tag is outstanding from the lk_snp transfer that carries it until its response's last beat. The
block handles a first beat as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Tag
     - dirty
     - last
     - Handling
   * - outstanding
     - 0
     - any
     - Clean answer. The snoop is finished
   * - outstanding
     - 1
     - 0
     - Dirty answer. The next beat is its second beat. The snoop is finished with its data
   * - outstanding
     - 1
     - 1
     - Protocol error: ERR_PROTO and ERR_FLAGS[3] count it, nothing is written, and the snoop is
       finished as clean
   * - not outstanding
     - any
     - any
     - Stray: ERR_STRAY and ERR_FLAGS[1] count it once and nothing is written. With dirty high and last
       low, the next beat belongs to it and is dropped too

Dirty data goes to one of two places. The data of a page walk's snoop is merged into the page
being copied. The data of any other snoop (a request's own recall or a victim recall) is written
back with mc_wr at the snooped line's host address with mc_wr_phys low. A snoop is finished, and
its tag may be reused, once its clean answer is taken, once its merge is written, or once its
write-back has completed the mc_wr handshake at the pins. A tag is reused only after its snoop is
finished, and which free tag a snoop gets is free.

A lookup's snoops leave in ascending host order. Snoops and completions leave in the order the
filter issued them, with one exception: a completion issued after a snoop may pass that snoop while
the snoop waits on lk_snp. The block presents a snoop on lk_snp only after every completion issued
before it has been taken on lk_cpl.

Page migration
--------------

Software writes the source host page to MIG_SRC and then the destination frame to MIG_DST. The
MIG_DST write posts the command ``{MIG_SRC, MIG_DST}`` to an 8-entry command queue through a
holding register. Its reg_ack does not wait for the queue, only for the command before it to have
entered the queue, which takes a few cfg_clk cycles while the queue has room. While the command
before it waits outside a full queue, the write is acknowledged at once and refused instead: it
posts nothing, and MIG_DST reads [31] = 1 until the next MIG_DST write posts its command. The queue
only drains as slots commit, and a slot commits only once a MIG_CPL read has freed a completion
queue place, so the write must not wait for it. With no completion read, the block therefore holds
at most 21 commands (8 completed, 4 in slots, 8 queued and 1 held), and software posts a refused
command again later. The block has four page slots. The
lowest-numbered free slot takes the head of the queue unless the head's source page equals the
source page of a busy slot, or its destination frame equals the destination frame of a busy slot.
The head then waits, and the commands behind it wait too.

From the moment a slot takes its command, requests to the source page wait (see `Request and page
walk`_). The slot then goes through these steps:

1. Walk. Once the slot has been busy for 4 mclk cycles, the walk reads the page's 16 sets in each
   bank, frees every entry of the page and sends one BISnp for each holder of each line. One walk
   runs at a time, so the walk of a slot can also wait for another slot's walk.
2. Wait until every snoop of the walk is finished and its dirty data merged, and until every other
   snoop of a line of the page is finished (a write-back of it included).
3. Fill. 64 reads on mc_rd_req, ``{source page, index}`` for index 0 to 63 in that order. A line
   whose dirty data was merged keeps the merged data, and the others take the read data.
4. Drain. 64 writes on mc_wr with mc_wr_phys high, ``{destination frame, index}`` for index 0 to
   63 in that order.
5. Commit. Once every drain write has completed its handshake at the pins, and a place in the
   8-entry completion queue is free, mc_remap presents ``{source page, destination frame}``. From
   the second mclk cycle after the cycle in which mc_remap_valid and mc_remap_ready are both high,
   the source page is in the completion queue (MIG_CPL), the slot is free and requests to the page
   may proceed.

Reads of different slots may interleave on mc_rd_req, and drain writes of different slots and
write-backs may interleave on mc_wr. mc_remap transfers of different slots may come in any order,
and MIG_CPL returns pages in mc_remap order.

Registers
---------

reg_addr is a byte address of a 32-bit register. Unmapped addresses read 0, ignore writes and are
acknowledged. Bits that a field does not cover read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 60

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x42494D45
   * - 0x04
     - STATUS
     - RO
     - [0] mclk domain in reset or sweeping, [1] lclk domain in reset, [5:2] busy slots (bit 2+s
       for slot s), [9:6] commands queued (0 to 8), [13:10] completions queued (0 to 8), [14] filter
       sweep done
   * - 0x08
     - MIG_SRC
     - RW
     - [27:0] source host page
   * - 0x0C
     - MIG_DST
     - RW
     - [31] refused, [27:0] destination frame. A write posts ``{MIG_SRC, MIG_DST}`` to the command
       queue, and its ack waits while the command before it is entering the queue. A write that
       finds the command before it waiting outside a full queue posts nothing and sets [31], and a
       write that posts clears it (see `Page migration`_)
   * - 0x10
     - MIG_CPL
     - RO, a read pops
     - [31] valid, [27:0] source page of the oldest completed migration. Reads 0 when empty
   * - 0x14
     - ERR_FLAGS
     - RW1C
     - Sticky [0] parity, [1] stray BIRsp, [2] bad opcode, [3] protocol error
   * - 0x18
     - ERR_PARITY
     - RO, a write clears
     - [15:0] saturating count of filter parity errors
   * - 0x1C
     - ERR_STRAY
     - RO, a write clears
     - [15:0] saturating count of stray BIRsp
   * - 0x20
     - ERR_OPCODE
     - RO, a write clears
     - [15:0] saturating count of bad opcodes
   * - 0x24
     - ERR_PROTO
     - RO, a write clears
     - [15:0] saturating count of protocol errors
   * - 0x28
     - INJECT
     - RW
     - [0] arm. The next filter entry written by a request gets inverted parity, and the bit clears
       when it is used

ID and STATUS are answered on the cfg_clk side at any time. MIG_SRC, MIG_DST and MIG_CPL are
answered on the cfg_clk side as well, and every other address, unmapped ones included, from the
mclk side. None of these gets an ack while mclk is in reset or sweeping: the cfg_clk side stops
answering them at the first cfg_clk edge after mclk_rst_n falls. MIG_SRC and MIG_DST hold what was
last written, and they and MIG_DST[31] are cleared by cfg_rst_n. The error registers, INJECT and the queues are
cleared by mclk_rst_n.

The register port keeps a copy of the completion queue head on the cfg_clk side. A MIG_CPL read
answers from the copy, and its pop reaches the queue afterwards, followed by a fetch of the next
head. While the queue is empty the copy is fetched again continually. A read whose reg_req rises 10
cfg_clk cycles or more after a completion entered the empty queue (two mclk cycles after its
mc_remap transfer) returns that completion.

STATUS bits [5:2], [9:6] and [13:10] are a snapshot of the mclk side that is refreshed continually.
A read sees state at most 6 cfg_clk cycles old when reg_ack rises. A posted command counts in [9:6]
from when it enters the command queue, and a completion read from MIG_CPL leaves [13:10] when its
pop reaches the queue. Bit [0] is set as mclk_rst_n falls and is cleared two cfg_clk cycles after
the sweep ends, so a read whose reg_ack rises after mclk_rst_n has fallen has [0] set. Bit [1] is
lclk_rst_n through two cfg_clk synchronizer flops. While [0] is set, [5:2], [9:6], [13:10] and [14]
read 0.

An error event and a clear of its register in the same mclk cycle leave the count at 0 or 1, and
the flag set or clear. An error is counted before its visible result, so a register read that starts
after the completion of a bad-opcode request, or 20 mclk cycles after the last beat of a stray or
erroneous response, sees the count.

Where requests meet
-------------------

This section gives the outcome, or says that the order is free, for every case where two
transfers meet on one line, set, page, frame, tag or register. "FIFO order" is the order in which
lk_req accepted the requests. The block holds at most 8 requests from the moment it reads them
from its request FIFO until their completions are issued, so at most 8 may be waiting.

Two requests to one line
~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one line complete in FIFO order, and their filter effects apply in that order, whatever
waits either of them meets. The result is the table of `Requests and the filter`_ applied twice.
Starting with the line not held and room in its set, a first request by host a and a second by host
b give the following. A recall means one BISnp to the named host, and the second request completes
only after that snoop is finished.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - First, then second
     - Same host (a = b)
     - Different hosts
   * - read shared, read shared
     - Shared {a}
     - Shared {a, b}
   * - read shared, read own
     - Exclusive {a}
     - Recall of a, then exclusive {b}
   * - read shared, evict
     - Freed
     - Shared {a}, the evict changes nothing
   * - read own, read shared
     - Exclusive {a}, the read changes nothing
     - Recall of a, then shared {b}
   * - read own, read own
     - Exclusive {a}
     - Recall of a, then exclusive {b}
   * - read own, evict
     - Freed
     - Exclusive {a}, the evict changes nothing
   * - evict, read shared
     - Shared {a}
     - Shared {b}
   * - evict, read own
     - Exclusive {a}
     - Exclusive {b}
   * - evict, evict
     - Not held
     - Not held

A bad opcode in either place changes nothing and completes in its FIFO place. As an example of
waits, let host h hold X shared and send evict X and then read own X, while a lookup of another
line of the set picks X as its victim. The evict meets the victim recall and waits, and the read own
waits behind it. After the recall, the evict finds X not held, and the read own then leaves X
exclusive {h}.

Two requests to one set
~~~~~~~~~~~~~~~~~~~~~~~

Requests to different lines of one set may complete in either order. Each lookup sees the row as
left by every earlier lookup of the set, so the victim and NRU bits follow from the order in which
their lookups ran. Without waits, that is FIFO order. Once either of them waits, the order is free,
and a testbench that does not model the pipeline accepts any valid way of the full set as the victim
and checks that its holders are snooped.

When a request for line Y takes the way of line V, V's holders each get a BISnp and Y's entry is
written at once. The request for Y completes without waiting for those snoops. A later request for
V waits until every snoop of V is finished, including the write-back of its dirty data, and then
misses and takes a way as usual.

Request and page walk
~~~~~~~~~~~~~~~~~~~~~

A request to a line of a page whose slot is busy waits until the slot is freed, and the walk does
not wait for it. A request that was already in the lookup pipeline when its page's slot took the
command has its effect on the filter before the walk starts, and the walk finds that effect. The
request normally completes first. If its completion finds the downstream FIFO full, it is replayed,
waits for the slot and completes after the page's mc_remap transfer, and its host can get the walk's
BISnp of the line before that completion (the host answers clean). Every request to the page
therefore completes either before the walk starts or after the page's mc_remap transfer. A checkable
form: no completion of a request to page P is issued between P's first fill read and P's mc_remap
transfer, and every host that the filter held for a line of P before the walk gets a BISnp for that
line before P's first fill read.

Recall and fill
~~~~~~~~~~~~~~~

A line of the page that is under any other recall when the walk ends (a victim recall or a request's
own recall) is read by the fill only after that recall's snoops are finished, so after its dirty
write-back has completed the mc_wr handshake. No write-back to a line of P happens between P's first
fill read and its mc_remap transfer.

Merge and fill
~~~~~~~~~~~~~~

The fill starts only after every snoop of the walk is finished, so every merge comes first. Line i
of the destination frame is written with the dirty data of the walk's snoop of line i if one
answered dirty, and otherwise with the memory's data for host address ``{source page, i}`` as read
by the fill. A page with no cached line costs no snoop round trip.

Write-back and a later read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write-back finishes its snoop only at its mc_wr transfer. A request that waits on that line, or a
fill that waits on that page, proceeds after it. The memory controller orders a later read after a
write it has accepted, so the host or the fill reads the written data.

Command whose page or frame is in a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command whose source page equals the source page of a busy slot, or whose destination frame
equals the destination frame of a busy slot, waits at the head of the command queue until that slot
is freed, and commands behind it wait too. The two migrations then run one after the other, and
their mc_remap transfers come in command order. The block does not compare a source page with a
frame, since they are in different address spaces. Software must not name as destination a frame
that holds live data.

Completion and a later snoop to one host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion issued before a snoop is taken on lk_cpl before that snoop appears on lk_snp. With
lk_cpl held back, snoops behind the completion wait too. The link keeps this order to each host, so
a host always sees the grant of a line before a later recall of it. The same rule covers a walk's
BISnp of a line whose completion was issued before the walk and still waits in the block or on
lk_cpl, since the walk does not wait for completions.

Duplicate and stray responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response for a tag that is not outstanding writes nothing and counts once in ERR_STRAY,
whatever the state of that tag's tracker entry (for example a dirty write-back still waiting for
mc_wr). A second response to one snoop is stray if it arrives after the first was taken and before
the tag is sent again. After the tag is sent again, a late duplicate cannot be told apart, so a host
answers each snoop once.

Response cut by the lclk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dirty response whose first beat was taken before lclk_rst_n fell is finished by its second beat
after release. The outstanding bits, the beat state and the data already written are kept. The link
holds a started response across its own reset and sends the second beat after release. No snoop is
sent again.

Register port and each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Register port
   * - mclk_rst_n
     - ID and STATUS answer as usual (STATUS [0] set, mclk fields 0). Any other access gets no ack
       at a cfg_clk edge after the fall. It waits until mclk has left reset and the 256-cycle sweep
       has ended, and is then performed against the cleared state. This holds for an access in
       flight when mclk reset falls too, and an access that the mclk side had already carried out
       but not yet answered is carried out again. A posted command that has not yet entered the
       queue is discarded with the queue, and so is the copy of the completion queue head.
   * - lclk_rst_n
     - No effect on the register port. STATUS [1] is set while it is low.
   * - cfg_rst_n
     - reg_ack falls and the access is dropped. A MIG_DST write or MIG_CPL read whose reg_ack was
       high at a cfg_clk edge before the fall still pushes its command or pops its completion, and
       one cut before that may or may not. Any other access that had reached mclk completes there
       and its ack is lost. MIG_SRC and MIG_DST read 0 afterwards. The first access after release is
       served normally, except that a MIG_DST write waits until a command still on its way has
       entered the queue, or is refused while that command waits outside a full queue.

INJECT and its use
~~~~~~~~~~~~~~~~~~

A write of INJECT and a row write that uses injection are put in one order, whatever their timing.
A write that comes after the use leaves INJECT at the value written, so a 1 arms injection again
for the next row write. A write that comes before the use is cleared by it. Either way INJECT
reads 1 only while injection is armed, and no row write after the use takes inverted parity
until INJECT is written again.

Credits and round trips
~~~~~~~~~~~~~~~~~~~~~~~

All recalls share TRACKER_DEPTH snoop entries. Each bank holds up to four of them as credits, and
free entries are added one a cycle to the banks that are active. A request's lookup takes a credit
for each of its snoops and cannot record them while its bank holds too few. A walk set takes no
credit in its lookup. Its recall record takes its bank's credits when the tracker grants it, as
many as the bank holds up to its number of holders, and waits for more credits for the holders
left. A bank is active while it has a request in L1 to L4, a recall record waiting or a waiting
request short of its credits. A bank that has been inactive for 4 mclk cycles gives its unused
credits back, so a bank that only walks sets without holders holds none, and a bank whose walk
record waits can use every entry that no other bank holds. A request short of credits keeps its
bank active, so its pool fills as entries are freed and the request cannot starve. With no other
snoop outstanding and no other traffic, a walk that needs N snoops presents min(N, TRACKER_DEPTH)
of them before it needs any answer, whichever banks its lines fall in and however many holders each
line has. A cached page costs one snoop round trip per TRACKER_DEPTH snoops.

Resets at the ports
-------------------

Each reset is active low and asserted asynchronously. In test mode the reset synchronizers are
bypassed, and the pins act directly. While any domain that a port depends on is in reset, the port
is not ready and presents no valid. lk_* ports depend on lclk and mclk, mc_* on mclk, reg_* on
cfg_clk, and register accesses other than ID and STATUS also on mclk.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - mclk_rst_n low
     - lclk_rst_n low
     - cfg_rst_n low
   * - lk_req_ready
     - Low at once, until the sweep ends and the release reaches lclk
     - Low after the 3rd or 4th lclk edge after the fall
     - No effect
   * - lk_cpl_valid, lk_snp_valid
     - Low at once. Queued completions and snoops are discarded
     - Low after the 3rd or 4th lclk edge. The queued ones are kept and presented after release
     - No effect
   * - lk_rsp_ready
     - Low at once. Outstanding bits and beat state are cleared
     - Low after the 3rd or 4th lclk edge. Outstanding bits and beat state are kept
     - No effect
   * - mc_* valid and ready
     - Low at once. Everything in flight is discarded
     - No effect
     - No effect
   * - reg_ack
     - See `Register port and each reset`_
     - No effect
     - Low at once

mclk_rst_n is a device reset. It clears the filter (a 256-cycle sweep after release, with
lk_req_ready low meanwhile), the tracker, the page slots, both queues, every crossing FIFO, the
outstanding bits, the response beat state and the error registers. Requests taken before it get no
completion, and snoops sent before it are answered stray afterwards if at all. Hosts drop their
cached lines of the device.

lclk_rst_n is synchronized to lclk on both edges, through two flops, and acts as a synchronous
clear of the north port control flops only. Transfers can still happen at the first four lclk
rising edges after lclk_rst_n falls (three if the fall meets the first edge's setup time), and none
happen from the fifth. After release, valids and readies can rise after the third or fourth lclk
edge. Nothing that holds an accepted transfer is cleared, so a
request taken before the reset completes after it, and queued completions and snoops are presented
after release with their contents. lclk must toggle for at least 4 cycles while lclk_rst_n is low.

cfg_rst_n clears the register port as described above.

An access in the first cycle after a reset ends waits for the port's ready (or, on the register
port, for reg_ack) and is then taken normally.

Figures for verification
------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Item
     - Value
     - Note
   * - Request FIFO (lclk to mclk)
     - 16 entries and an output register
     - With the lk_req skid buffer, lk_req_ready falls once 19 requests are held that have not been
       read
   * - Requests held from FIFO read to completion
     - 8
     - Also the wait queue depth
   * - Downstream FIFO (completions and snoops)
     - 16 entries and an output register
     -
   * - Response FIFO (lclk to mclk)
     - 8 entries and an output register
     - Carries stray and protocol events too, so none is lost
   * - Command queue, completion queue
     - 8, 8
     -
   * - Page slots
     - 4
     -
   * - Snoop entries
     - TRACKER_DEPTH
     - 16 by default
   * - Credits per bank, idle time before return
     - 4, 4 mclk cycles
     -
   * - Lookup, FIFO read to result
     - 5 mclk cycles
     - Measured from the request FIFO read (u_ingest fifo_read) to the completion push (u_filter
       cpl_valid) of a request with no wait. The waits are listed below
   * - Request to completion at the pins, no wait
     - 16 lclk cycles
     - Measured from the lk_req transfer to the lk_cpl transfer, with lk_cpl_ready high and both
       clocks at 1.0 GHz
   * - Page copy, uncached, steady state
     - 128 mclk cycles
     - Four slots busy, commands queued, mc readies high, read data at one line a cycle within 256
       cycles of the request. A write-back of another recall goes out in a cycle that a waiting
       fill leaves free, so it does not slow the copy while fills wait. With no fill waiting (the
       last pages of a run) it holds the drain for a few cycles once it has waited 16
   * - Write-back, dirty buffer to mc_wr
     - at most 24 mclk cycles
     - Measured from the copy unit's take of the line (u_copy dirty_valid and dirty_ready) to its
       mc_wr transfer, with mc_wr_ready high. The line leaves in a cycle that no drain write
       takes. A drain lets a waiting fill use the page buffer after every 8 reads, which gives
       such a cycle at least once in 9. After 16 cycles without one the drain stops reading until
       the line has left, so under back-pressure at most 5 other lines leave on mc_wr before it
       once 20 cycles have passed
   * - Write-back at the pins
     - 33 ns, longest measured
     - From the last beat of the dirty answer on lk_rsp to the line's mc_wr transfer, with
       mc_wr_ready high and both clocks at 1.0 GHz
   * - Cached page
     - one snoop round trip per TRACKER_DEPTH snoops
     -
   * - Filter sweep after mclk reset
     - 256 mclk cycles
     -
   * - Reset synchronizers
     - 2 flops
     -
   * - lclk cycles with lclk_rst_n low
     - at least 4
     -
   * - ID, STATUS, MIG_SRC, MIG_DST or MIG_CPL access with mclk running
     - reg_ack at the 2nd cfg_clk edge after reg_req rises
     - Measured. A MIG_DST write waits while the command before it has not entered the queue. A
       MIG_DST write close behind another, or a MIG_CPL read close behind one that returned valid,
       can wait for that one's push or pop to be taken (1 cycle, measured with a requester that
       answers within the cycle)
   * - Any other register access with mclk running
     - reg_ack at the 5th or 6th cfg_clk edge after reg_req rises
     - The 5th measured, the 6th possible by the synchronizer phase
   * - Migration command (MIG_SRC and MIG_DST writes, MIG_CPL read)
     - 90 ns (18 cfg_clk cycles)
     - Measured with a requester that answers each handshake edge at its next cfg_clk edge, and the
       command queue not full

The five-cycle lookup takes longer only for the following reasons. In the first five the request
goes on through the pipeline and then waits in its wait-queue place. It is replayed through the
pipeline ahead of the FIFO once the cause has cleared, which adds at least 5 cycles. A request that
meets one of the first three in its checks at L1 changes nothing on its way through. The last three
hold the request in L1, where its checks are made again in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Wait
     - Worst case
   * - Its line is under recall, or has a snoop not yet finished
     - Until every snoop of the line is finished: the host's answer, plus the mc_wr handshake of a
       dirty write-back. Then a replay
   * - Its page is in a busy slot
     - Until the slot is freed, two mclk cycles after its mc_remap transfer. Then a replay
   * - An older request to the same line has not completed
     - Until that request completes. Then a replay
   * - Its bank has too few credits for its snoops, or the bank's last recall still waits for the
       tracker
     - Until the bank's pool holds 4 credits again. Then a replay
   * - Its completion finds the downstream FIFO full (snoops took the last entries after the request
       left L1)
     - A replay at once, which waits in L1 until the FIFO has room, finds the request's own effect
       and changes nothing
   * - The downstream FIFO's free count is not larger than the number of requests in L2 to L5
       (lk_cpl or lk_snp held back)
     - Held in L1 for as long as the FIFO stays that full. The block sets no bound
   * - Its bank's four-row write buffer has no room (writing lookups to other sets of one bank in
       most cycles)
     - Held in L1 for at most 1 cycle, so the lookup takes at most 6 mclk cycles from FIFO read to
       completion push
   * - As the previous row, with a page walk's set of that bank taking its turn
     - Held in L1 for at most 3 cycles, so the lookup takes at most 8 mclk cycles

A request to the same set as the lookup that its bank started in the previous cycle is never held
for write-buffer room. It starts as a follow, reads nothing and takes its row from that lookup, and
the bank's SRAM writes a buffer row in its place. A walk set starts in a cycle that no request of its
bank wants only while the bank's write buffer keeps two rows for requests. After 4 requests of its
bank have started ahead of it, it takes the next start for which a request would have room, and
stops follows until then.

A waiting request is replayed by loading it into L1 (u_ingest head_valid, with its place in
head_place). Once the event that clears its cause has happened, the oldest waiting request with no
cause left and no older request to its line enters L1 within the cycles below, counted from the
cycle of the event. This holds while L1 is empty or passes its request on. If L1 holds a request
back, the replay enters L1 in the cycle after that request moves on.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event that clears the cause
     - Replay in L1
   * - Completion push (u_filter cpl_valid) of the last older request to its line
     - Next cycle
   * - Its bank's credit pool reaches four credits (u_filter pool_full)
     - Next cycle
   * - Its own L5 result sends it to its place with no cause left (its completion found the
       downstream FIFO full, or the cause cleared during L2 to L5)
     - 2 cycles later
   * - A slot is freed (u_seq slot_busy falls, in the second cycle after the slot's mc_remap
       transfer)
     - 2 cycles later
   * - The tracker frees any entry (u_tracker freeing) as a snoop finishes
     - 3 cycles later

A line cause clears at every freed entry, so a request whose own line is still under recall is
replayed, meets the recall again in L1 and goes back to its place. The first row can be checked at
the ports. Requests to one line that wait behind a recall and need no snoops of their own complete
5 mclk cycles apart once the recalling request has completed, each replayed in the cycle after the
completion ahead of it, when no other request holds L1 or their bank.

A migration needs three register accesses (MIG_SRC, MIG_DST and a MIG_CPL read), which take 90 ns
at 200 MHz, so the register port does not limit the 128 ns page rate.

What the block relies on
------------------------

The block is correct only if its neighbours keep these rules.

- A host's write-back data for an evicted line is accepted by the memory controller before the host
  sends the evict's lk_req, and before it sends a clean BIRsp for that line.
- The link delivers lk_cpl and lk_snp to each host in the order the block's ports accepted them.
- The link holds a started response across its own reset and sends the second beat of a dirty
  response after release. The two beats of a dirty response reach lk_rsp with no other beat between
  them (idle cycles between them are allowed), and the second carries the same tag with dirty and
  last high.
- A host answers every BISnp once, and only after it has been taken on lk_snp.
- Hosts and the link accept lk_cpl and lk_snp without waiting for their own requests to complete.
- A host reads a line's data only after it has taken the line's completion on lk_cpl. The block
  orders completions after recalls and write-backs, which protects only a read made after the
  completion.
- The memory controller returns mc_rd_data in request order, one transfer per request. It orders a
  later read of a location after a write to it that it has accepted, and applies a remap to every
  read and write that it accepts after the mc_remap transfer. mc_wr with mc_wr_phys high is not
  translated.
- The memory controller is reset with mclk_rst_n and returns no read data for a request made before
  it.
- Hosts treat mclk_rst_n as a device reset and drop their cached lines of the device.
