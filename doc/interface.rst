Ring fetcher interface
======================

The ring fetcher takes command words from the host on ``clk_host``, and talks
to the IOMMU, the memory fabric and the dispatcher on ``clk_core``. All ports
except the clocks, resets and scan are valid/ready links. A transfer takes
place on a rising clock edge where valid and ready are both high. The block
keeps an output's valid and data steady until the transfer, and samples an
input only on a transfer. Each port has a register at the pin on the block's
side, and the block's ready outputs come from flip-flops.

This document covers releases 1.0 and 1.1. Release 1.1 (level
``ring_fetcher_read_error``) adds the handling of AXI read errors. A statement
marked "release 1.0" holds for release 1.0 only, one marked "from release 1.1"
holds from that release on, and every other statement holds for both.

Ports
-----

``IDW`` is ``$clog2(OUTSTANDING)``. The block is built with ``OUTSTANDING`` of
64, so ``IDW`` is 6. The parameter is described in the Ring fetcher
specification, section Sizes and margins.

===================  ===  =====  ============  =======================================================
port                 dir  width  clock         meaning
===================  ===  =====  ============  =======================================================
``clk_core``         in   1                    core clock, 875 MHz
``clk_host``         in   1                    host link clock, 500 MHz, asynchronous to ``clk_core``
``rst_core_n``       in   1      asynchronous  core reset, active low
``rst_host_n``       in   1      asynchronous  host link reset, active low
``host_valid``       in   1      clk_host      command word valid
``host_ready``       out  1      clk_host      command word taken
``host_data``        in   64     clk_host      command word
``iommu_req_valid``  out  1      clk_core      request message valid
``iommu_req_ready``  in   1      clk_core      request message taken
``iommu_req_kind``   out  2      clk_core      request kind
``iommu_req_tag``    out  4      clk_core      miss slot, fault record or invalidation tag
``iommu_req_asid``   out  6      clk_core      address-space index of a miss or page request, else 0
``iommu_req_page``   out  32     clk_core      virtual page of a miss or page request, address bits
                                               [47:16], else 0
``iommu_rsp_valid``  in   1      clk_core      response message valid
``iommu_rsp_ready``  out  1      clk_core      response message taken
``iommu_rsp_kind``   in   2      clk_core      response kind
``iommu_rsp_tag``    in   4      clk_core      miss slot, fault record or invalidation tag
``iommu_rsp_asid``   in   6      clk_core      address-space index of an invalidation, not used
``iommu_rsp_page``   in   32     clk_core      physical page of a translation, virtual page of an
                                               invalidation
``iommu_rsp_perm``   in   2      clk_core      translation permissions, bit 0 read, bit 1 write
``m_axi_arvalid``    out  1      clk_core      read address valid
``m_axi_arready``    in   1      clk_core      read address taken
``m_axi_araddr``     out  48     clk_core      physical line address, 64-byte aligned
``m_axi_arid``       out  IDW    clk_core      outstanding-table index
``m_axi_arlen``      out  8      clk_core      always 1 (two beats)
``m_axi_arsize``     out  3      clk_core      always 5 (32 bytes)
``m_axi_arburst``    out  2      clk_core      always 1 (INCR)
``m_axi_rvalid``     in   1      clk_core      read data valid
``m_axi_rready``     out  1      clk_core      read data taken, high whenever the core is out of reset
``m_axi_rdata``      in   256    clk_core      read data beat
``m_axi_rid``        in   IDW    clk_core      read ID
``m_axi_rresp``      in   2      clk_core      read response, used from release 1.1 (section AXI
                                               read port)
``m_axi_rlast``      in   1      clk_core      second beat of the line
``disp_valid``       out  1      clk_core      packet valid
``disp_ready``       in   1      clk_core      packet taken
``disp_data``        out  256    clk_core      packet dwords
``disp_count``       out  4      clk_core      dwords in the packet, 1 to 8, or 0 for an error notice
                                               (from release 1.1)
``disp_queue``       out  6      clk_core      queue of the packet
``scan_en``          in   1                    scan shift enable
``scan_in``          in   16                   scan chain inputs
``scan_out``         out  16                   scan chain outputs
===================  ===  =====  ============  =======================================================

Host commands
-------------

Each host transfer carries one 64-bit command word, which is one complete
doorbell or configuration write. Bits [63:60] hold the opcode and bits [53:48]
the queue. Bits not named below are ignored.

======  ========  ===========================================================
opcode  name      fields
======  ========  ===========================================================
1       DOORBELL  [19:0] write pointer in dwords
2       BASE      [41:0] ring base, address bits [47:6]
3       CONTROL   [32] enable, [13:8] address-space index, [3:0] ring size as
                  log2 of lines (0 to 15)
other             none, the word is dropped
======  ========  ===========================================================

Words are applied in arrival order, at most one per ``clk_core`` cycle.

A DOORBELL to an enabled queue sets its write pointer and marks it pending. A
DOORBELL to a disabled queue is dropped.

A BASE to an enabled queue first disables it. The ring base is then written.

A CONTROL with enable 0 disables the queue. A disable of an enabled queue
clears its enable and pending flags, increments its epoch and stops its
fetching. A disable of a disabled queue does nothing.

A CONTROL with enable 1 first disables the queue if it is enabled. It is then
held back, and no later word is taken from the crossing FIFO, until the queue
has no run or redirect in the fetch engine, no line in the outstanding table or
the reorder buffer, no beat of it in the parser's skid buffer or decode
register, no packet in the parser that can still be dispatched, and no redirect
or, from release 1.1, stop of it waiting in the parser. From release 1.1 it is
also held back while an error notice of the queue waits to be loaded into the
dispatcher port (sections Read errors and Error notice). It then writes the
ring size and address-space index, sets the ring pointer, buffer level and
write pointer to 0, clears pending and enables the queue.
While a word is held back the FIFO fills, and ``host_ready`` falls.

Rings
~~~~~

A ring holds 2\ :sup:`size` lines of 64 bytes (16 x 2\ :sup:`size` dwords) from
its base. Pointers are dword offsets from the base and wrap at the ring's end,
and a packet may continue from the ring's last dword to dword 0.
A queue has work while the position of its next dword to fetch differs from its
write pointer, so an enabled queue starts fetching at dword 0 after its first
doorbell. The host must keep these rules:

* The ring base is written before the enable, and again after every core
  reset, because the context memory is not cleared by reset.
* A write pointer is below the ring's size in dwords and lies on a packet
  boundary. Otherwise the queue's packets after it are unspecified until the
  queue is enabled again. Other queues are not affected.
* Fewer dwords than the ring holds lie between the first dword of the oldest
  packet not yet dispatched and the write pointer.
* Ring memory from the oldest packet not yet dispatched up to the write
  pointer, and an indirect buffer that the queue can still reach, do not
  change. A no-op or a call counts as dispatched once a later packet of the
  queue's stream has been dispatched.

Command packets
---------------

Packets are sequences of little-endian dwords in ring or indirect-buffer
memory. The first dword is the header.

=======  =========================================
bits     field
=======  =========================================
[31:30]  kind
[29:3]   opaque
[2:0]    length in dwords minus 1, header included
=======  =========================================

====  =============  =============================================
kind  name           handling
====  =============  =============================================
0     packet         all its dwords go to the dispatcher unchanged
1     indirect call  a jump to an indirect buffer, not dispatched
2, 3  no-op          skipped, not dispatched
====  =============  =============================================

An indirect call is taken when its length is at least 4, its size is not 0 and
the current buffer is the ring or a level-1 buffer. Dword 1 bits [31:6] hold
buffer address bits [31:6], dword 2 bits [15:0] hold address bits [47:32], and
dword 3 bits [19:0] hold the buffer's size in dwords. Dword 1 bits [5:0],
dword 2 bits [31:16], dword 3 bits [31:20] and any dwords after dword 3 are
ignored. A call that is not taken is skipped as a
no-op. A taken call continues the stream at the buffer's first dword, and after
the buffer's last dword it returns to the dword after the call. An indirect
buffer must hold whole packets, and a packet cut by its end is dropped.

A queue's packet stream is its ring's packets from dword 0 up to the write
pointer, in order, with each taken call replaced by the stream of its buffer
and with no-ops and calls removed. The block dispatches every packet of the
stream exactly once and in stream order.

Dispatcher output
-----------------

One packet is sent per transfer. Dword i of the packet is on ``disp_data`` bits
[32i+31:32i], with the header as dword 0. ``disp_count`` gives the packet's
length, and dwords at and above it are zero. ``disp_queue`` gives the queue.
Packets of one queue leave in stream order. The order between queues is free.
At most one packet leaves per cycle.

Error notice
~~~~~~~~~~~~

From release 1.1 the port also carries error notices. A notice reports that a
read error has stopped its queue (section Read errors). It is one transfer with
``disp_count`` of 0, which no packet uses, so a dispatcher must accept
``disp_count`` of 0 from release 1.1. Release 1.0 never sends it.

======================  =================================================================
field                   value
======================  =================================================================
``disp_count``          0
``disp_queue``          the stopped queue
``disp_data[1:0]``      the line's response code: 1 EXOKAY, 2 SLVERR, 3 DECERR
``disp_data[3:2]``      0
``disp_data[5:4]``      the line's buffer level: 0 ring, 1 first indirect level, 2 second
                        indirect level
``disp_data[15:6]``     0
``disp_data[31:16]``    the line's index in its buffer
``disp_data[255:32]``   0
======================  =================================================================

The index counts 64-byte lines from the start of the ring or indirect buffer,
so the line's first dword lies at dword offset 16 x index from the ring base or
from the buffer's base. On the ring the index is below the ring's size in
lines. The notice carries no address, and software finds the line from its own
record of the ring or of the call.

A notice is sent once for each stop and for no other bad line. It is sent after
every packet of its queue that ends before the bad line's first used dword,
and no later packet of that enable period follows it. It leaves before any
packet of the queue's next enable period. Packets of other queues may leave
before or after it. At most one packet or notice leaves per cycle.

The block holds at most two transfers for the port, the one on the pins and
one waiting behind it. After the stop has taken effect, the notice is placed
on the pins in the first cycle in which no transfer waits behind the one there
and the port is free (``disp_valid`` low or ``disp_ready`` high). A packet that
would have been placed on the pins in that cycle waits behind the notice.

Release 1.1 does not bound the notice's wait. Apart from a packet that yields
to a notice, a transfer waits behind the one on the pins only after a cycle in
which ``disp_ready`` was low while ``disp_valid`` was high. If the dispatcher
holds ``disp_ready`` low in exactly the cycles in which no transfer waits,
while other queues have a packet ready in every cycle, the notice is never
placed. A CONTROL enable of the stopped queue and all host words behind it
then wait as long (section Host commands), and so does every later bad line
with the lines behind it (section Read errors). A dispatcher that holds
``disp_ready`` high for two cycles in a row lets the notice through.

AXI read port
-------------

Each read fetches one 64-byte line of a ring or an indirect buffer as a single
INCR burst of two 32-byte beats. The address is the physical page from the
translation with the line's virtual address bits [15:6] below it. ``arid`` is
the index of a free outstanding-table entry, so no two reads in flight share an
ID, and at most ``OUTSTANDING`` reads are in flight. The block issues no other
burst type, and the chip ties the AR signals that the port does not carry.

The fabric returns two beats for each read, in order within the read, the first
with bytes 0 to 31 of the line and the second, with ``rlast``, with bytes 32 to
63. Beats of different reads may return in any order and may interleave.
``m_axi_rready`` is held high, so R is not stalled. An issued read is never
cancelled. Its data is dropped if its queue has been redirected or disabled
meanwhile.

Release 1.0 ignores ``rresp`` and uses the data as returned. From release 1.1
a line is bad when either beat of its read returns a response other than OKAY
(0). The line keeps the first such response as its code (1 EXOKAY, 2 SLVERR or
3 DECERR). No dword of a bad line is dispatched. Where the block would have
used the line's data, it stops the line's queue and sends an error notice to
the dispatcher (section Read errors). Otherwise the bad line is dropped
without a report. Each read of a line takes a fresh code, so a line that is
read again is judged by the beats of that read alone.

A line may be read more than once. The first line of a run that does not
continue the queue's previous run is the previous run's last line, and a replay
after a fault starts the same way. A line that holds a write pointer inside it
is read again by the queue's next run, so the host may write the rest of the
line after ringing the doorbell for its first part. Dwords at and above the
write pointer seen by a run are never used from that run's read.

A restart line is never read directly after its own queue's read of the same
line, so at least one read of another queue lies between them. The same line
is read twice in a row for one queue only by a continuation of a run that
stopped at a write pointer inside that line, as the ring's first line after
the queue is enabled again, or on a ring of one line, which a run reads again
when it wraps.

Read errors
-----------

From release 1.1 a bad line stops its queue when the queue's stream would take
at least one dword from it (a used dword). The used dwords of a line run from
the queue's position in the stream to the end of the line, and stop short of
the write pointer that the line's run saw and of the end of an indirect buffer.
For a line read again at the start of a run, the position is the header of the
packet that the previous run left unfinished, or the end of the previous run's
data if it left none. A bad line with no used dword, such as a line read again
whose dwords were all dispatched from the earlier read, is dropped without a
report. So is a bad line whose queue has been disabled, reconfigured,
redirected or stopped since the line's run was granted.

Every packet of the queue that ends before the bad line's first used dword is
dispatched as usual, and the block decides on the stop only after all of them
have left the parser. If one of them is a taken indirect-buffer call, or the
queue returns from an indirect buffer before the bad line, the queue is
redirected as usual, and the bad line, now off its path, is dropped without a
report. So is the bad line of a queue that the host disables or reconfigures
before the stop takes effect (section Where requests meet). Otherwise the
packet in progress at the first used dword and the rest of the line are
dropped, and the queue stops as if the host had disabled it:

* its enable and pending flags are cleared, its epoch is incremented and it
  fetches no more,
* its lines still in flight are dropped, and its reads already issued complete
  on the AXI port,
* a fault record of the queue that is waiting becomes void and its suspend is
  cleared. The record still takes its COMPLETE in order and restarts nothing
  (section Misses and faults).

The block then sends the queue's error notice (section Error notice).

The queue stays disabled until the host restarts it with its configuration
words: a BASE if the ring moves, then a CONTROL enable and a DOORBELL. The
enable is held back until the queue has no line in flight and its notice has
been loaded into the dispatcher port (section Host commands). The queue starts
again at dword 0 of its ring. The block does not resume the stopped stream.

Other queues keep their state and their streams. The parser holds at most one
bad line at a time, from the read of the line's first half until the line's
notice is loaded into the dispatcher port or the block has found that the line
stops nothing. Meanwhile a bad line that reaches the reorder buffer's head is
not read, and the lines of all queues behind it wait with it, because the
buffer is read in order. Good lines are never held, so a single bad line holds
back no other queue. A second bad line that reaches the head while the first
is held waits until the first is settled, for as long as the notice waits if
the first one stops its queue (section Error notice).

Release 1.1 passes a run of bad lines slowly. Each bad line is read only after
the previous one has been settled, so the reorder buffer's head takes about six
cycles for each bad line instead of about two, and the lines of every queue
behind the run wait. The line that stops its queue takes longer, until its
notice is loaded. A run forms, for example, when a page returns DECERR and one
queue has 32 lines of it in flight. The first line stops the queue, and the
other 31 pass the head one at a time as stale lines. The figure of six cycles
is an estimate from the depth of the read path, not a measurement.

IOMMU link
----------

The request link carries misses, page requests and invalidation completions to
the IOMMU, and the response link carries translations, faults, page request
completions and invalidations to the block. Fields that a message does not use
are zero on the request link and ignored on the response link. The block takes
at most one response message in two cycles.

Request messages:

====  ============  ======================  ================================================
kind  name          tag                     other fields
====  ============  ======================  ================================================
0     ``MISS``      miss slot, 0 to 15      address-space index, virtual page (bits [47:16])
1     ``INV_DONE``  invalidation tag        none
2     ``PAGE``      fault record, 0 to 15   address-space index, virtual page (bits [47:16])
====  ============  ======================  ================================================

Kind 3 is not used.

Response messages:

====  ============  ===================  ================================================
kind  name          tag                  other fields
====  ============  ===================  ================================================
0     ``XLATE``     slot of the miss     physical page (bits [47:16]), permissions
1     ``FAULT``     slot of the miss     none
2     ``COMPLETE``  record of the PAGE   none
3     ``INVAL``     invalidation tag     address-space index, virtual page (bits [47:16])
====  ============  ===================  ================================================

Misses and faults
~~~~~~~~~~~~~~~~~

The block has 16 miss slots and, apart from them, 16 fault records. A MISS
needs only a free miss slot, so at most 16 misses are open at once. A queue has
at most one MISS open at a time and sends the next only after the answer to the
last. The IOMMU answers each MISS with exactly one XLATE or FAULT carrying its
slot, and the answer frees the slot, which the block may then send in its next
MISS. Answers to different slots may come in any order.

An XLATE with read permission is installed in the translation cache. An XLATE
without read permission is a fault and is handled exactly like FAULT. The write
permission is ignored. A fault answer starts no page request by itself.

A fault answer is void when its queue has been redirected, disabled or
reconfigured since the miss was sent, because the faulting line is then off the
queue's path. A void fault takes no record and sends nothing, and the queue
goes on at its new resume point. Otherwise the block takes a free fault record,
suspends the queue and sends a PAGE request with the record's number and the
miss's address space and virtual page. A fault suspends its queue alone. If all
16 records are in use, the queue is not suspended and no PAGE is sent. The
queue then waits, without fetching, until a record is freed, and translates
again with a new MISS.

The IOMMU serves the page requests and sends one COMPLETE for each PAGE, with
the PAGE's record number, in the order of the PAGE requests. The block sends
PAGE requests in the order in which it took the records, applies a COMPLETE to
its oldest record that has no COMPLETE yet, and does not check the tag. Records
are freed in the order in which they were taken, each once its COMPLETE has
arrived and its queue's older lines have been parsed. The queue then fetches
again in original order from the faulting line, after reading the line before
it again where the queue had one. Its packet stream continues with no packet
lost or repeated. The misses of this replay are ordinary misses, and a second
fault takes a record again. The block sends a record number in a new PAGE only
after that record has been freed.

A record whose queue is redirected, disabled or reconfigured while it waits
becomes void, and the suspend is cleared. Its PAGE is still sent, it still takes
its COMPLETE in order, and it restarts nothing.

Invalidations
~~~~~~~~~~~~~

An INVAL removes all cached translations of its virtual page. The block clears
every way of the page's set in every address space, so it does not read the
INVAL's address-space index. The block sends INV_DONE with the INVAL's tag once
every read issued or translated before the INVAL has returned its last beat. The data of those reads is still used. The IOMMU sends
one INVAL at a time and sends the next only after the previous INV_DONE. While
an invalidation is open the block takes no response message.

After installing a translation the block takes no further response until the
queue that missed has issued a line, missed again or changed its epoch, or 256
cycles have passed. This keeps other misses to the same set from evicting the
entry before it is used. When a queue misses on the first line of a page and
restarts on the line before it, the translation of that line is kept as well
until the queue has issued a line on the new page, so the queue finds both
pages when it is granted again. The block keeps at most three such
translations, of three queues, at once.

Order rules
~~~~~~~~~~~

* The block applies response messages in the order of the link. A
  translation that arrives after an INVAL is installed after that INVAL has
  cleared its set, whatever the order in which the misses were sent.
* The IOMMU must never answer a miss with a translation that it has already
  invalidated on the response link. A miss sent before an invalidation of its
  page is answered with the translation that holds after the invalidation, or
  with FAULT.
* The IOMMU must take request messages whatever the state of its response
  link, because an INV_DONE can be what releases the response link.
* On the request link INV_DONE goes ahead of waiting PAGE requests, and PAGE
  requests go ahead of waiting misses. PAGE requests leave in the order in
  which their records were taken. The order of requests carries no other
  meaning.

Resets
------

Each reset must be held low for at least four cycles of its clock, with that
clock running. A reset acts through a two-flop synchronizer in its domain. The
registered outputs of the domain have their reset values from the third rising
edge of its clock after the reset pin falls, and ``host_ready`` is low from the
sixth ``clk_host`` edge after ``rst_core_n`` falls at the latest. No port takes
a transfer while the logic behind it is in reset.

==============  ============================================================================
reset           effect
==============  ============================================================================
``rst_core_n``  Clears all core state. All queues are disabled with epoch 0, the translation
                cache is empty from the first cycle after the reset, so every page is missed
                again, and no read, miss, fault or packet is outstanding. From release
                1.1 a stop or error notice not yet sent is lost as well. The ring
                bases in the context memory are kept but must be written again. The crossing
                FIFO is emptied. ``m_axi_arvalid``, ``m_axi_rready``, ``iommu_req_valid``,
                ``iommu_rsp_ready`` and ``disp_valid`` are low in reset.
``rst_host_n``  Clears the host side and empties the crossing FIFO. The core keeps its
                queues, translations, reads and faults and goes on fetching. A
                CONTROL enable already held back in the core is still applied.
==============  ============================================================================

``rst_core_n`` is also the reset of the fabric, IOMMU and dispatcher ports, as
an AXI reset is for both ends of a link. Their far ends are reset with the
block and drop what they had in flight. A read or miss issued before the reset
never returns to the block.

``host_ready`` is low while either domain is in reset, and stays low until each
side has seen the other leave reset. A word is either applied completely or
lost. Words taken before or during a reset of either domain and not yet applied
are lost, a word taken in the cycles before ``host_ready`` falls is applied
whole or dropped whole, and all words taken after ``host_ready`` rises again
are applied.

Where requests meet
-------------------

Doorbell against configuration of one queue
  Host words are applied in arrival order. A doorbell before the enable of a
  disabled queue is dropped, so the host rings again after the enable. A
  CONTROL enable is held back, and all words behind it wait, those of other
  queues included. A doorbell behind the enable applies to the enabled queue.

Doorbell against a running fetch
  A doorbell during a run keeps the queue pending whatever the run saw, so
  the queue is granted again and fetches up to the newest write pointer. No
  doorbell is lost. A doorbell to a suspended queue is fetched after the
  replay.

Two runs of one queue
  A queue has at most one run in the fetch engine, and its next run is
  granted only after the previous one has ended. The continuation and
  restart rules are given in the Ring fetcher specification, section Runs.
  Either way each packet is dispatched once.

Reads and writes of one reorder line
  In release 1.0 the first half of a line is read as soon as its first beat
  is written, and the second half once the second beat is written, so the
  second beat's write can follow the read of the first half. From release 1.1
  the first half is read only once both beats are written, and no write to
  the line follows its read. In both releases writes to a macro take its port
  ahead of reads, so R is not stalled.

Invalidation against a miss to the same page
  A miss response that arrives after an INVAL is applied after it, so the
  translation installed is the one the IOMMU gave after invalidating. An
  XLATE that arrives before the INVAL is installed and then cleared. A stale
  translation can only be installed if the IOMMU breaks the rule above.

Two misses to one page
  Misses of two queues to one page are both sent, and their answers may come
  in any order. The second translation may take a second way of the set. The
  lowest way wins on a hit, and both hold the same translation unless an
  INVAL came between them, which cleared the first.

Fault against an indirect-buffer jump in older lines
  If the queue's epoch changes before its older lines have been parsed, by a
  jump or return in them, the faulting line is off the queue's path. The
  record is void, the suspend is cleared and the queue goes on along the new
  path. The void record still takes its COMPLETE in order. If the change comes
  before the fault answer, the fault is void and takes no record.

Completion against disable
  A disable or reconfiguration of a queue with an open fault makes the record
  void and clears the suspend. A fault for a miss sent before a disable of its
  queue is void too, and takes no record. A void record takes its COMPLETE in
  order and restarts nothing.

Disable against packets in flight
  The packets of a queue between an enable and the following disable form a
  prefix of that period's stream. All of them leave before any packet of the
  queue's next enable period. From release 1.1 a stop ends an enable period
  as a disable does, and its notice is the period's last transfer.

Host reset against core reset
  Either reset empties the crossing FIFO, and ``host_ready`` rises only when
  both domains are out of reset and have seen each other. The order of the
  two resets is free.

Queues against each other
  The scheduler grants ready queues round-robin. The order of reads, misses
  and packets between queues is free. A fault or miss of one queue does not
  stop another, except that a miss waits for a free slot while 16 misses are
  open, and that responses for other queues wait behind an install hold or an
  open invalidation. Faults that find all 16 records in use wait for a record
  without suspending any queue but their own.

  From release 1.1 a read error stops only its own queue. While the parser
  holds a bad line, a bad line of any queue at the reorder buffer's head waits,
  and the lines behind it wait too, so a run of bad lines slows every queue
  (section Read errors). The order of notices between queues is free, as for
  packets.

Read error against a host disable or reconfiguration
  From release 1.1. A CONTROL or BASE word of the queue disables it first
  (section Host commands). The parser drops the beat that holds the bad
  line's first used dword, and from then on every later beat of the queue
  with the line's epoch, until the epoch has moved. It decides the stop once
  every packet of the queue that ends before that dword has left, at the
  earliest in the cycle after it drops the beat. The stop takes effect in the
  cycle after the decision, or later while host words disable other queues.
  A host disable of another queue in that cycle delays the stop by a cycle
  and changes nothing else.

  A disable or reconfiguration of the queue that is applied before the stop
  takes effect cancels the stop and its notice. This holds while the bad line
  waits in the parser behind a stalled dispatcher, between the drop and the
  decision, in the decision cycle, and in every later cycle up to and
  including the one in which the stop would take effect. The bad line is then
  dropped, the queue's later beats of that epoch are dropped too, and no
  notice is sent. No packet that needs a dword of the bad line, and no later
  packet of that enable period, is dispatched, and the host's words take
  effect as in release 1.0. A word applied after the stop finds the queue
  disabled and does not cancel the notice.

Read error against a doorbell
  From release 1.1. A doorbell of the queue applied in the same cycle as the
  stop is lost, because the stop disables the queue. Later doorbells are
  dropped, as for any disabled queue. An earlier doorbell sets the write
  pointer as usual, but the stop clears pending, and the enable that restarts
  the queue sets the pointer to 0. The host rings again after that enable.

Read error against a fault of the same queue
  From release 1.1. A fault record of the queue that is waiting when the stop
  takes effect becomes void, whether its COMPLETE has arrived or not, and the
  suspend is cleared. The record's PAGE is still sent, and the record takes
  its COMPLETE in order and restarts nothing. A FAULT, or an XLATE without
  read permission, for a miss that the queue sent before the stop is void and
  takes no record. An XLATE with read permission for such a miss is installed.

Read error against an indirect-buffer jump or return
  From release 1.1. The stop is decided only after every packet of the queue
  that ends before the bad line's first used dword has left the parser. A
  call among those packets, or a buffer end before the bad line, therefore
  redirects the queue as usual, even when the bad line has already reached
  the parser. The bad line then belongs to the old path and is dropped
  without a report, as are the queue's later beats of the old epoch. A call
  packet with a dword in the bad line is never decoded, so no jump is sent
  and the queue stops. When the last line of an indirect buffer is bad and
  has a used dword, the return is not sent and the queue stops. A bad line
  inside a called buffer reports that buffer's level and the line's index in
  it.

Read error on a line that is read again
  From release 1.1. A restart line, a line read again after a write pointer
  inside it and the lines of a replay after a fault each take a fresh code at
  their allocation. A bad read among them stops the queue when it has a used
  dword, as any bad line does. A good read is used as usual, even when an
  earlier read of the same line was bad and dropped without a report.

Read error on a line of a disabled or redirected queue
  From release 1.1. A bad line whose queue has been disabled, reconfigured,
  redirected or stopped since the line's run was granted is dropped without a
  stop or a notice, like any stale line. A queue therefore gets at most one
  notice in each enable period.
