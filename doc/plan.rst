Ring fetcher specification
==========================

The ring fetcher is the command-ring fetcher of a GPU queue manager. It takes
doorbells and configuration writes for 64 queues from the host interface,
schedules the queues round-robin, translates their ring and indirect-buffer
addresses through a translation cache in the block, reads the command data over
an AXI4 read port and sends whole packets to the dispatcher. Command memory is
unpinned user memory, so a translation can miss, fault or be invalidated at any
time, and a fault stops only the queue that met it.

The block is one flat hard block in ASAP7 with a core clock of 875 MHz. The GPU
carries two copies, one per command-processor cluster, so it is signed off with
its own outline, pins and power grid. The ports, command formats and ordering
rules are specified in the Ring fetcher interface. The chip-level view is in
the Ring fetcher integration notes.

Units and data flow
-------------------

A host word crosses from ``clk_host`` into ``clk_core`` through a small FIFO
and updates a queue's write pointer or configuration. The scheduler picks a
queue with work and grants it a run of command lines. The fetch engine walks
the run one line per cycle through the translation cache, allocates an
outstanding-table entry and a reorder-buffer line for each hit, and issues one
AXI read of 64 bytes. Read data returns out of order and is written into its
reorder-buffer line. The parser takes lines strictly in allocation order,
aligns dwords across beats and lines, follows indirect-buffer jumps and sends
packets to the dispatcher. Misses, faults and invalidations are handled by the
fault unit on the IOMMU link.

=====================  ==========================================================  =============================================
unit                   function                                                    storage
=====================  ==========================================================  =============================================
``host_link``          host-side register slice, write side of the crossing FIFO   pin registers
``host_fifo``          Gray-pointer crossing FIFO with two-flop synchronizers      8 x 64 bits in flip-flops
``doorbell_config``    decodes host words, holds the write pointers and flags      per-queue pointer and flags
``queue_scheduler``    round-robin grant over ready queues                         rotating pointer, suspend copy
``queue_context``      read-modify-write pipeline on the context SRAM, epochs      one 64x256 SRAM, 64 epochs
``translation_cache``  4-way, 128-set cache of 64 KB pages                         four 128x64 SRAMs, valid and replacement bits
``fetch_engine``       runs into line requests, outstanding table, AR issue        ``OUTSTANDING`` table entries
``reorder_buffer``     writes R beats by line, releases lines in allocation order  four 64x256 SRAMs, line tags
``packet_parser``      dword aligner, header decode, indirect buffers, output      one packet, restart offsets, skid buffer
``fault_unit``         16 miss slots, 16 fault records, suspend events             slots and records in flip-flops
=====================  ==========================================================  =============================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_64x256``, ``sram_128x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync``.

Operation
---------

Doorbells and scheduling
~~~~~~~~~~~~~~~~~~~~~~~~

``doorbell_config`` applies host words in arrival order, at most one per
``clk_core`` cycle. It holds a 20-bit write pointer and the enable, pending and
touched flags of each queue. A doorbell to an enabled queue writes the pointer
and sets pending and touched.

A queue is ready when it is enabled and pending, is not suspended, has no miss
outstanding and has no run in the fetch engine. The scheduler grants the first
ready queue after the last granted one, at most one grant per cycle, and the
grant clears the queue's touched flag. A run that stops at the write pointer
asks ``doorbell_config`` to clear pending. The clear takes effect only if
touched is still clear, that is, if no doorbell has arrived since the grant.
The write pointer changes only by a doorbell, which sets touched, or by an
enable, which clears pending, so no compare of the pointer is needed. A
doorbell that lands while a run is in progress therefore keeps the queue
pending, and the queue is granted again.

Runs
~~~~

On a grant the fetch engine reads the queue's context row, epoch and write
pointer through the context pipeline. A run is up to 16 consecutive lines of
the current buffer. It ends at the write pointer on the ring, at the buffer's
size in an indirect buffer, or after 16 lines, which leaves the queue pending.
While no other queue is waiting for a grant, the run goes on past 16 lines,
unless its own queue has been redirected meanwhile. Each buffer keeps a
pointer, the dword position of the first dword not yet fetched by a run. The
first line of a run depends on how the queue's previous run ended.

=======================  ========================================  ==========================
case                     first line                                parser start
=======================  ========================================  ==========================
fresh (redirect target)  line of the pointer                       dword ``pointer[3:0]``
continuation             line of the pointer                       packet in progress kept
restart                  line of dword pointer - 1, fetched again  the queue's restart offset
=======================  ========================================  ==========================

A run is a continuation when the last line allocated in the reorder buffer
belongs to the same queue and epoch and no other run can still allocate. The
parser then receives the two runs as one stream and carries a packet across the
boundary. In any other case the parser drops the packet in progress when a line
of another queue or a restart line arrives, and stores the packet's header
offset in the previous line as that queue's restart offset (the line's end
offset if no packet was in progress). A packet in progress at the end of a run
always has its header in the run's last line, because runs end at full lines,
at the write pointer (which lies on a packet boundary) or at an indirect-buffer
end (which holds whole packets). A packet has at most eight dwords and a line
sixteen, so the restart line holds the whole start of the packet. Interleaved
runs cost at most one line fetched again per run, and no partial packet is
parked.

When the last line of a run has been allocated, or a miss ends it, the fetch
engine writes the buffer's new pointer (the position after the last allocated
line) and clears the fresh flag. A run that ends at the write pointer inside a
line leaves the pointer inside that line, and the line's end dword is the
write pointer's offset as read at the grant. The parser uses no dword of a
line at or above its end dword. The next run of the queue therefore reads that
line again, as a continuation or a restart, so dwords that the host writes
behind the old write pointer are read only after the doorbell that covers
them. The write is applied only if the queue's epoch
and buffer level still match those read at the grant, so a run overtaken by a
redirect cannot overwrite the redirect target. A run that allocated no line
writes nothing. A run that finds nothing to fetch asks for pending to be
cleared. At the end of an indirect buffer the queue then waits for the parser's
return, which sets pending again.

The fetch engine plans the next run (grant, context read, start line and line
count) while the current run is still generating lines, and keeps two runs
between its line generator and their ends. The lines of consecutive runs
therefore follow each other without a gap. A queue has at most one run in the
fetch engine, from its grant to the run's end, and a single busy queue streams
through the extension of its run, so it can hold all the outstanding lines.

Each line carries tags from the grant: queue, epoch, buffer level, line index
within the buffer, first dword, end dword (1 to 16), an indirect-buffer end
flag, and the continuation and restart flags.

Translation
~~~~~~~~~~~

A line's virtual address is the ring base plus the line index modulo the ring
size, or the indirect buffer's base plus the line index. The translation cache
holds 512 entries of 64 KB pages in four ways of 128 sets. The set is virtual
page bits [6:0], and the entry is compared on the tag and on the queue's
address-space index, so two processes with rings at one virtual address do not
share a translation. Only readable translations are cached.

=======  =====  ===================================
bits     width  field
=======  =====  ===================================
[63]     1      valid
[62:38]  25     tag, virtual page bits [31:7]
[37:32]  6      address-space index
[31:0]   32     physical page, address bits [47:16]
=======  =====  ===================================

A valid bit per entry is also kept in flip-flops, cleared by reset and by
invalidation. The hit is the flip-flop valid bit, the stored valid bit and a
match of tag and address space, and the lowest matching way wins. A core
reset leaves the SRAM words as they were but clears the flip-flop bits, so no
entry from before the reset can hit and no clearing pass is run. Lookups and
the response link work from the first cycle after the reset. A new
translation is written into the set's victim way, chosen by a round-robin
pointer per set in flip-flops, which passes over a kept entry (section Faults
and replay). The write takes the SRAM port for one cycle and
stalls lookups in that cycle.

A hit reaches ``m_axi_arvalid`` in four cycles: request register, SRAM read
with tag compare and way select into the hit register, address formation with
table and reorder-line allocation, and the AR register. The fetch engine
asserts in RTL that a hit is on ``m_axi_arvalid`` at most five cycles after its
request was accepted, unless allocation or ``m_axi_arready`` stalled it.

A miss ends the queue's run there. The lines before it are allocated normally,
the younger requests of the run are discarded, and the fault unit receives the
miss once all older lines of the run have been allocated. If the fault unit has
a free miss slot, the queue is marked as waiting for its miss and one request
goes on the IOMMU link. Otherwise the run simply ends and the queue is granted
again later. Other queues keep hitting under a miss, and a queue's lines are
always translated and issued in order.

Fetch and reorder
~~~~~~~~~~~~~~~~~

Allocation needs a free outstanding-table entry and the next reorder-buffer
line in allocation order, and stalls the fetch pipeline until both are free.
The table index is the AXI ID. Each line is one burst of two 32-byte beats. An
R beat is registered at the pin, looked up by ID and written into its line, the
first beat into half 0 and the last into half 1. The entry is freed by the last
beat. ``m_axi_rready`` stays high, since each issued line owns its buffer line.

Line n lives in pair n[0] at row n[6:1], each pair being two 64x256 macros for
the two halves. The line being read and the line being written next in order
are therefore in different pairs. Writes take the macro port first, and a read
may take its two halves in separate cycles. In release 1.0 each half of the
head line is read once its own beat is written, so the first half can be read
before the second beat arrives. From release 1.1 the first half waits until
both beats are written (section Release 1.1: AXI read errors). Each half is
registered at the macro pins and passed to the parser as a beat of eight
dwords, and the line is freed when both halves have been read.

Parsing and indirect buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser drops a whole line whose epoch is stale at its decode stage, and
ignores the dwords of a line outside its start and end offsets. It keeps one
packet in progress, decodes each header and passes packets of up to eight
dwords to the dispatcher through an output skid buffer. It sustains one
eight-dword packet per cycle.

An indirect-buffer call that is taken becomes a jump request to the fetch
engine, carrying the queue, the epoch, the return point after the call, and the
buffer's address and size. The fetch engine holds one redirect in a register
and forwards it to the context pipeline ahead of the run's operations, whatever
its run state, so the parser is not blocked behind a full reorder buffer. The
context pipeline applies a jump only if the epoch still matches. It sets the
current pointer to the return point (modulo the ring size on the ring, because
a call just before the ring's end returns to dword 0), moves to the next level,
writes the buffer's base and size with pointer 0 and sets fresh. When the
parser consumes the last dword of a buffer-end line above level 0, it sends a
return, which drops one level and sets fresh. The outer buffer's pointer
already holds the return point. When a level-2 buffer returns into a level-1
buffer that has no dwords left, because the call was the level-1 buffer's last
packet, the return goes on to the ring in the same operation, with a single
epoch increment. Either redirect increments the queue's epoch, and the fetch
engine then sets the queue pending. From the moment it sends a redirect the
parser treats the rest of the line, and all lines of the queue with the old
epoch, as stale.

Epochs
~~~~~~

Each queue has a 4-bit epoch in flip-flops in ``queue_context``, cleared by
core reset. It is incremented by a disable, an enable, a jump and a return, and
a disable and a redirect of one queue in the same cycle add two. Lines carry
the epoch read at their grant, and the parser drops lines whose epoch differs
from the queue's. Reads already issued always complete on the AXI port, and
their data is dropped. The context pipeline orders epoch increments with its
other operations, so a read after an increment sees the new epoch.

Faults and replay
~~~~~~~~~~~~~~~~~

The fault unit has 16 miss slots and 16 fault records. A slot holds a miss to
send or a miss sent, with its queue, address space, virtual page, the reorder
index of the queue's last issued line and a stale flag. It is taken when the
fetch engine reports a miss and freed by the answer, or, for a fault that takes
a record, when the record's PAGE request leaves. A translation with read
permission is installed and clears the queue's miss wait. A translation without
read permission installs nothing and is handled exactly like a fault. The
scheduler grants a queue whose miss has just been answered ahead of its
rotation, and the fault unit takes no further response until that queue has
used the new entry (an issued line, another miss or an epoch change), for at
most 256 cycles. Both measures were added because queues missing in one set
evicted each other's translations between install and lookup and made no
progress.

A miss on the first line after a page crossing needs one more measure. The
queue's next run restarts on the line before the miss, which lies on the other
page, so the queue needs two translations at once while the hold protects only
the new one. With many queues missing in both sets, each page was evicted while
the other was fetched, and the queues read their restart lines for ever. When a
run misses on a line whose set differs from the set of the run's previous line,
the fetch engine keeps that previous line's entry (its set and way) out of
replacement until the queue issues a line of another set, its epoch changes or
an invalidation arrives. An install that would replace a kept way takes the
next way of the set that is not kept. Up to three entries are kept at once, of
three queues, in 59 flip-flops, so every set keeps at least one way for
installs. A queue that holds one always gets through, and the other queues take
them in turn.

A slot is marked stale at the first change of its queue's epoch while its miss
is open. The fault answer of a stale slot is void. It frees the slot and clears
the miss wait, and the queue goes on from its redirected resume point, without
a record. The other fault answers take the lowest free record, which keeps the
queue and the slot's reorder index, suspend the queue and append the record to
the arrival order. No epoch changes, because the held miss already keeps the
later lines of the queue back. The suspend is one registered event, broadcast
to the scheduler, the fetch engine and the parser, which each keep a copy of
the suspend vector, so all three act in the same cycle. The records send their
PAGE requests in arrival order, behind a waiting INV_DONE and ahead of waiting
misses. Each order entry also names the slot, which holds the address space
and page until the PAGE request leaves and is freed then, so the records need
no copy of them.

When all 16 records are in use, a fault answer frees its slot but suspends
nothing. Its queue keeps its miss wait, so it is not granted, and is marked as
waiting for a record. The next record to be freed clears the miss wait of every
queue so marked, and each of them translates its line again. An epoch change
of a marked queue clears its mark and miss wait as well.

The parser keeps parsing the queue's older lines. The record notes when the
parser has passed the reorder index it holds. The parse state is the queue's
restart offset, which a suspended queue does not change once its last line has
been parsed. If the queue's epoch changes while the record waits (a jump or
return in the older lines, a disable or a reconfiguration), the faulting line
is off the queue's path, so the record becomes void and the suspend is cleared.
A void record still sends its PAGE and takes its completion.

Completions arrive in the order of the PAGE requests. Each marks the oldest
record that has no completion yet, and its tag is not checked. The oldest
record retires and is freed when it is completed and either void or passed. A
void record restarts nothing. A fault record clears the suspend. The queue is
still pending, and its next run is an ordinary follow-on run (section Runs),
so the replay is correct however late the fault arrives. If the parser has
left the queue since its last line, it has dropped the packet that crossed
into the faulting line and kept the packet's header offset. The replay then
restarts at the queue's last issued line with the restart flag, and the parser
takes that line again from the restart offset. If no other line has been
allocated since, the replay is a continuation, and the parser still holds the
packet. Either way fetching goes on from the faulting line in original order.
The replay's misses take miss slots like any other, and a second fault takes a
record again at the tail of the order.

Invalidation
~~~~~~~~~~~~

An invalidation clears the valid flip-flops of all four ways of its set at
once, a superset of the matching entries. At the same time each valid
outstanding-table entry, and each request then in the translation pipeline, is
marked. The completion goes out on the request link once no marked entry or
request remains, that is, once every read issued or translated before the
INVAL has returned its last beat. One invalidation is handled at a time, and later
response messages wait behind it.

Memories
--------

The block holds nine SRAM macros, five ``fakeram7_64x256`` and four
``fakeram7_128x64``. Each returns the old row on a write cycle. Its output is
unknown after a clock edge without chip enable, so the design uses it only in
the cycle after an enabled read. Their timing views are typical only, with a
clock-to-output delay of 218 ps.

==============  ===================  =====  ================================  ==========
use             macro                count  contents                          address
==============  ===================  =====  ================================  ==========
queue context   ``fakeram7_64x256``  1      one context row per queue         queue
reorder pair 0  ``fakeram7_64x256``  2      even lines, bytes 0-31 and 32-63  line [6:1]
reorder pair 1  ``fakeram7_64x256``  2      odd lines, bytes 0-31 and 32-63   line [6:1]
translation     ``fakeram7_128x64``  4      one way of 128 entries each       page [6:0]
==============  ===================  =====  ================================  ==========

The context SRAM is not cleared by reset, so a queue's ring base must be
written again after a core reset.

Context row and per-queue state
-------------------------------

The context pipeline reads the row in its first stage, modifies it in the
second with a bypass from the third, and writes it in the third. The macro has
a single port, so no row is read in a cycle in which the third stage writes,
and an operation read after a write finds the written row in the SRAM. An
operation therefore sees the result of all earlier operations on the same
queue. The epoch is read in the first stage, with an increment at the same edge
already counted. Fetch operations take the SRAM ahead of configuration writes.

=========  =====  =========================================================
bits       width  field
=========  =====  =========================================================
[41:0]     42     ring base, address bits [47:6]
[45:42]    4      ring size, log2 of lines (0 to 15)
[51:46]    6      address-space index
[71:52]    20     ring pointer, resume point or saved return point (dwords)
[73:72]    2      buffer level (0 ring, 1 or 2)
[74]       1      fresh, the current pointer is a redirect target
[116:75]   42     level-1 buffer base, address bits [47:6]
[136:117]  20     level-1 buffer size (dwords)
[156:137]  20     level-1 buffer pointer (dwords)
[198:157]  42     level-2 buffer base, address bits [47:6]
[218:199]  20     level-2 buffer size (dwords)
[238:219]  20     level-2 buffer pointer (dwords)
[255:239]  17     zero
=========  =====  =========================================================

The current pointer is the ring, level-1 or level-2 pointer by level. The rest
of each queue's state is kept in flip-flops.

===========================  ========================  ====  =====
state                        unit                      bits  reset
===========================  ========================  ====  =====
write pointer                ``doorbell_config``       20    0
enable, pending, touched     ``doorbell_config``       3     0
epoch                        ``queue_context``         4     0
restart offset               ``packet_parser``         5     0
suspend, one copy per unit   scheduler, fetch, parser  3     0
miss outstanding             ``fault_unit``            1     0
waiting for a fault record   ``fault_unit``            1     0
run in progress              ``queue_scheduler``       1     0
last allocated reorder line  ``fetch_engine``          7     none
===========================  ========================  ====  =====

Clocks and resets
-----------------

``clk_core`` runs at 875 MHz (1.142 ns) and clocks everything except the host
register slice and the write side of the crossing FIFO, which run on
``clk_host`` at 500 MHz (2.0 ns). The two clocks are asynchronous. In scan
shift both run at 100 MHz. The only crossings are the FIFO's Gray pointers and
the reset handshake, each through a two-flop ``sync_cell``.

``rst_core_n`` and ``rst_host_n`` are active low and asserted asynchronously at
the pins. Each passes through a ``reset_sync`` of its own domain, whose
assertion and release both take two cycles, and leaves it as a synchronous
active-high reset. Flip-flops with a reset use a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one. Data registers have no reset.
What each reset does at the ports is given in the Ring fetcher interface,
section Resets.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree from its pin on the north edge, built by the flow's
tree builder with buffers of x4, x8 and x12 drive in RVT. The structure around
it is set by the flow's own scripts:

=========================  ==============================================================
item                       rule
=========================  ==============================================================
clock gates                a gate with more than 80 registers is copied, each copy
                           clocking one compact group of at most 80 at its centre
sink clusters              at most 20 um across
leaf buffers               moved to the centre of their registers when the builder leaves
                           them more than 10 um away, with their dummy loads
memories                   off the tree while it is built, then each on a buffer of its
                           own at its clock pin, fed one level above the nearest register
                           leaf, so that it is clocked about one buffer before its
                           registers; the reorder-buffer macros through one more buffer
trunk                      M4 to M7, estimated with M5's resistance; no extra spacing
leaf nets                  the signal layers, M2 to M7
=========================  ==============================================================

Leaf nets run on the thin signal layers, so a leaf buffer left at a branch of
the tree drives tens of micrometres of resistive wire. In the second pass such
leaves reached 163 ps of clock slew at TT against 60 ps, and their spread of
arrival broke the port skew. With the buffers at their registers, the worst
clock pin under global-route estimates fell from 173 ps to 77 ps at SS
(runs/12_third_pass.rst).

The memories' clock is placed between two limits. Their inputs need 50 ps of
hold, which an early clock pays for, and their read data, whose delay is the
same at every corner, must not overtake the registers' clock at SS. The third
pass measured the limits after extraction (runs/12_third_pass.rst):

=======================  ==============  ==============  ==============
memory                   read setup, SS  read hold, SS   input hold, FF
=======================  ==============  ==============  ==============
queue context            388 ps          96 ps           11.6 ps
translation cache ways   374 to 395 ps   142 to 153 ps   26 to 32 ps
reorder buffer           736 to 831 ps   -7.2 to 34 ps   17.5 to 41.5 ps
=======================  ==============  ==============  ==============

The reorder-buffer macros' read data goes straight into data registers behind
clock gates, about 227 ps after the macro's clock at SS. Those reads have over
700 ps of setup slack, so the macros need no early clock for them, and their
clock buffer is fed through one more buffer. At global routing that raised
their read hold at SS from 9.3 to 42.7 ps to 25.7 to 69.6 ps, and lowered their
inputs' hold at FF, after repair, from 28.3 to 41.9 ps to 12.0 to 24.6 ps
(runs/13_fourth_pass.rst). The queue context and the translation
cache keep the earlier clock, because their read paths carry the context update
and the tag compare with under 400 ps to spare, and their read hold is ample.

Hold margins after global routing are set by the loss to extraction measured in
the third pass, endpoint by endpoint:

==================================================  ==========  ===========  ======
endpoint class                                      median      worst 1%     margin
==================================================  ==========  ===========  ======
memory read data (SS)                               12.1 ps     18.7 ps      22 ps
behind a clock gate, launched from another branch   1.8 ps SS,  21.3 ps SS,  14 ps
                                                    0.9 ps FF   16.2 ps FF
every other endpoint                                under 2 ps  under 9 ps   10 ps
==================================================  ==========  ===========  ======

A gated branch is routed on the signal layers after its gate, and its arrival
grows more from global routing to extraction than that of the free-running
branch that launches into it. The margins confine the extra buffers to these
classes; a blanket 20 ps cost 6,360 more buffers and 54 ps of setup (run 48).
What the margins leave is repaired on the routed database.

Port delays count from the mean clock arrival of all registers on the port's
clock, so the constraints are read again once the tree is built, and setup and
hold are repaired against it. Hold is repaired again after global routing, at both
corners: the SRAMs' typical-only views give their read data the same delay at
SS as at FF, while the registers' clock arrives later at SS.

Each port register must be clocked within 57.1 ps (5% of the period) of that
mean at every corner. The tree builder balances gated branches only coarsely,
so the routed database is balanced before its repair, with the routed wires
extracted, against the arrivals at SS that the port budgets use (midway
between early and late):

=============================  ===========================================================
case                           action
=============================  ===========================================================
early gate, over 40 ps         delay buffers (BUFx4, RVT) on the gate's output, one at a
                               time until its earliest port register is within 40 ps,
                               at most three
late register, over 40 ps      its clock leaf buffer, or the nearest buffer above it, one
                               Vt faster, up to three rounds
endpoint under 3 ps of hold    a BUFx2 (RVT) at its pin, up to three in series, where the
                               endpoint has 60 ps of setup
=============================  ===========================================================

The swaps come first, since a cell swapped while incremental global routing is
open loses its nets' wires. The new nets take placement estimates until they
are routed in windows of their own and extracted with the rest, before the
repair stage. The 40 ps target leaves about a third of the limit for the kit
update and the repair stage's later swaps. The port registers of the outputs
are found through the netlist, since the timer gives one path for each output.
The functional mode gives the scan chains' inputs and outputs port budgets, so
each chain's first and last registers count as port registers. A scan input
fed straight from a register has no data cell for the repair stage's Vt swaps
to slow, so it takes a hold buffer too.

Register clock pins are held to 60 ps of slew at TT, a corner that the flow
does not load. The repair stage and the kit-update ECO give the driver of any
register clock pin over 68 ps at SS a faster Vt. On the kit-update ECO of run
117 the clock pins' slews at SS were 1.20 to 1.35 times those at TT, so 68 ps
at SS is 50 to 57 ps at TT.

Sizes and margins
-----------------

Cell count and ``OUTSTANDING``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``OUTSTANDING`` is the number of outstanding line fetches, a parameter of the
top from 64 to 128. It sizes the outstanding table and the AXI ID width
(``$clog2(OUTSTANDING)``). The planned cell counts below were estimates. The
first synthesis counts the cells, and ``OUTSTANDING`` is then set within its
range to come nearest 50,000 cells.

The first full synthesis (ORFS Yosys flow at SS with RVT, LVT and SLVT cells,
``OUTSTANDING`` of 128, before scan insertion) gave 75,392 standard cells, of
which 17,192 are flip-flops, 375 clock gates and 6,111 buffers, against the
planned 53,000. Most of the excess is in the reorder buffer, whose 128 line
tags of 40 bits are kept in flip-flops with a 128:1 read multiplexer, and in
the parser. The Vt mix was 89.8% RVT, 1.2% LVT and 9.1% SLVT. 64 comes nearer
50,000 cells, so the block is built with ``OUTSTANDING`` of 64, and the ID
width is 6 bits. Synthesis at 64 gave 73,788 standard cells, with 17,056
flip-flops, 311 clock gates, 6,038 buffers and 9.2% SLVT. The outstanding table
is a small part of the block, so the count stays about 48% above the estimate
of 50,000.

===========================================  =============
unit                                         planned cells
===========================================  =============
host link and crossing                       1,500
doorbells, configuration and write pointers  4,000
scheduler                                    1,500
context pipeline                             4,000
translation cache logic                      5,000
fetch engine and outstanding table (128)     14,000
reorder-buffer control and tags              5,000
parser                                       9,000
fault records and miss reservations          6,000
port register slices                         3,000
total                                        about 53,000
===========================================  =============

Outline
~~~~~~~

The core is a rectangle 1.6 times as wide as it is high, sized for 52%
utilization of cells and macros after synthesis and scan insertion. With a cell
area A\ :sub:`c` and a macro area A\ :sub:`m` the core area is (A\ :sub:`c` +
A\ :sub:`m`) / 0.52, its height is the square root of the core area over 1.6,
and its width is 1.6 times the height. The table gives the planned figures and
those of the floorplan run.

====================================  ================  =====================
item                                  planned           synthesis at 64, scan
====================================  ================  =====================
five 64x256 macros, 33.25 x 46.80 um  7,780.5 um2       7,780.5 um2
four 128x64 macros, 16.72 x 21.60 um  1,444.6 um2       1,444.6 um2
standard cells after scan             10,000 um2        11,446 um2
core area at 52%                      36,971 um2        39,781 um2
core                                  243.2 x 152.0 um  252.288 x 157.680 um
die                                                     259.200 x 162.000 um
====================================  ================  =====================

The core is rounded to the placement grid, and the die adds a margin of about
3.5 um on each side for the pins. These are the figures of the floorplan run on
the synthesis at ``OUTSTANDING`` of 64. The outline is fixed from them at RTL
freeze.

Throughput
~~~~~~~~~~

Each outstanding-table entry carries one line of two beats. An entry is held
for a loop of L cycles, from the AR handshake that takes it to the AR handshake
that reuses it. L is the fabric's latency F from the AR handshake to the first
beat, one cycle for the second beat, and the block's turnaround from the last
beat to the AR that reuses the entry. With N = ``OUTSTANDING`` entries the
block sustains 2N / L beats per cycle, up to one.

The turnaround is at most 7 cycles, from the handshake of a line's last beat to
the AR handshake that reuses its entry, with ``m_axi_arready`` high and a hit
waiting. The loop is then at most 2N cycles whenever F is at most 2N - 8, and
the block moves one 32-byte beat per cycle, which is 28 GB/s at 875 MHz.

The reorder buffer's 128 lines make a second loop of the same kind. A line is
held from its allocation until the parser has read it, and lines are read in
allocation order, so a line is read no later than the newest last beat among
the lines allocated up to it. Each of those came within F + 1 cycles of its own
AR, which was no later than this line's, so the 7-cycle turnaround, from the
last beat that completes the head line to the AR handshake that reuses that
line, keeps the line's loop within 2N as well. At ``OUTSTANDING`` of 128 the
two loops are equal. The block is built with 64, where the table's loop binds
and the fabric's first beat must come within 120 cycles.

===============  =========  ======  ===============
``OUTSTANDING``  largest F  loop L  beats per cycle
===============  =========  ======  ===============
128              248        256     1.00
64               120        128     1.00
===============  =========  ======  ===============

The sustained workload run measures this. Its fabric returns the first beat of
each line at most 2 x ``OUTSTANDING`` - 8 cycles after the AR handshake and the
second beat in the next cycle, out of order across lines within that bound.
Packets are eight dwords, ``disp_ready`` is always high and most queues are
active. The run counts R handshakes per 100 cycles over a steady window of at
least 4,096 cycles that starts one loop (2 x ``OUTSTANDING`` cycles) after the
first beat, and prints ``FIGURE read_beat_pct N``. The window starts once every
active queue has had its first translation, and N is rounded to the nearest
whole number, because the window's edges can cut a line's two beats and the
fabric can return lines ahead of their bound. The floor is 100, and
sign-off holds the figure ``bench_read_beat_pct`` to it. The run also prints
the dispatched dwords per cycle (``disp_dwords_per_cycle_x100``), because lines
fetched again at interleaved run ends count as beats but carry no new packets.
A second run streams one busy queue and prints the same two figures for it
(``one_queue_beat_pct``, ``one_queue_disp_dwords_per_cycle_x100``). Its floor
is 97, below one beat per cycle because the queue's doorbells are paced and its
ring wraps. This is the rate that answers the first finding of the Ring fetcher
design review, where one busy queue reached about 11 beats per 100 cycles.

Translation access cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The compare and way select share the SRAM's access cycle, which leaves no room
for a register after the read. The budget below is planned at SS (0.63 V, 100
C) with the 10% derate on the typical-only macro view. It is an estimate until
the placed netlist is timed.

=========================================================  ===========
step                                                       planned, ps
=========================================================  ===========
SRAM clock to output, 218 ps with 10% derate               240
wire from the macro pins to the compare logic              30
31-bit compare of tag and address space                    130 to 170
valid and hit per way, lowest-way priority                 40 to 60
4:1 select of the 32-bit page, fanout to the hit register  100 to 140
hit register setup                                         40
setup uncertainty                                          35
OCV, 5% of the data path                                   30 to 40
total                                                      645 to 755
=========================================================  ===========

The period is 1,142 ps, so the cycle has between 390 and 500 ps to spare before
any wire added by the floorplan. The four ways face the compare logic between
them (see Floorplan) to keep the wire step short.

The budget left out the entry valid bits, which are kept in flip-flops and
selected by the set index from the request register. After placement that
selection, the hit and the way select form the longest path into the hit
register, with an arrival of 942 ps and 120 ps of slack at SS (placement
parasitics, ideal clocks). The paths from the SRAM outputs are not among the
worst reported.

Epoch width
~~~~~~~~~~~

A stale line must not see its queue's epoch come round to the line's value
while it is still in the block. The 4-bit epoch gives 16 values, and a live
line is never more than two increments behind.

A jump or return is sent only from a line of the current epoch. After it, all
lines of the queue with the old epoch are stale. One queue's runs are allocated
one after the other, so the lines of the new epoch are allocated after those of
the old one. Lines leave the reorder buffer in allocation order, so when the
parser sees a line of the new epoch, the older lines of the queue have left,
and a second redirect cannot find a line two redirects old. A disable adds one
increment. A second disable needs a CONTROL enable in between, and the enable
is held back until the queue has no run or redirect in the fetch engine, no
line in the outstanding table or the reorder buffer, no beat in the parser's
skid buffer or decode register, no packet in the parser's aligner that can
still fire, and no redirect or stop waiting in the parser. Between a disable and the next enable
no line is current, so the parser sends no redirect. A live line is thus at
most one redirect and one disable behind its queue's epoch, well inside 16
values. The enable's own increment comes when no line of the queue is left, so
it does not widen this bound.

Fault records, queues waiting for a record and open misses see each change of
their queue's epoch as it happens and do not compare epoch values later. A
queue can be disabled and enabled any number of times while its miss waits,
since no line of it is then in the block, and the fault that answers the miss
is still void.

Miss slots and fault records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses and faults hold separate resources, so faults of some queues never
stop the misses of others. A miss needs only a free miss slot, and every slot
is freed by its answer, which the IOMMU sends without waiting for a page-in.
The response link is never held for want of a record, because a fault that
finds none frees its slot and leaves its queue waiting, so the completions
that free records can always be taken. A replaying queue needs no reserved
resource, since its misses take slots like any other and its faults wait for a
record like any other. Up to 16 faults wait and retire in arrival order, and
while all 16 records are in use the other queues keep hitting and missing.

Floorplan
---------

Macro placement
~~~~~~~~~~~~~~~

The floorplan follows the data flow from the host and IOMMU links on the west,
through the fetch engine and the AXI port on the south, to the dispatcher on
the east.

.. code-block:: text

    north: clocks, resets, scan
    +------------------------------------------------------------------+
    | host link,   | scheduler,  | context |  fault records,       |   |
    | crossing     | doorbells   |  SRAM   |  context users        | p |
    |--------------+-------------+---------+-----------------------| a |
    | IOMMU link,  | fetch engine,         | ROB     |    | ROB    | r |
    | misses       | outstanding table     | pair 0  | ch | pair 1 | s |
    |              | TLB ways  | AR        | (MY)    |    | (R0)   | e |
    |              | 2 x 2     | slice     |   R slice    |        | r |
    +------------------------------------------------------------------+
    south: m_axi_ar* (west part)          m_axi_r* (east part)

The four reorder-buffer macros sit in the south-east, between the R pins and
the dispatcher pins, because both 256-bit buses cross the block there with a
third of M7 taken. They stand in two columns of two, one column per pair, and
face a shared channel. The fakeram pins are on the macro's left edge, so the
west column is mirrored (MY) and the east column is placed R0. The channel
holds the R write path and the line read registers. The parser's aligner lies
between the east column and the east pins.

The channel is 30 um wide. The write bus of 256 bits runs the height of both
columns (93.6 um), and the channel gives about 620 vertical M5 tracks and 830
M3 tracks for it. The read registers sit against the macro pins. The read bus
of 512 bits crosses the east column on M6, which has about 1,460 tracks over
the column's height.

The four translation ways form a 2 x 2 block in the south-west near the AR
pins. The west pair is mirrored so that the pins of all four ways face the
compare and way-select logic in a 16 um channel between them, because that
logic shares the SRAM's access cycle. The context SRAM sits on the north edge
west of the reorder buffer, between the scheduler and the fault records.

Macros are placed by script from the data flow and found by query. Each has a 2
um halo that the flow keeps free of cells, and their orientations are R0 and MY
only. A macro's origin snaps to the site width in x and to 2.16 um in y, where
rows and M4 tracks meet, so that its M4 pins land on tracks. A strip of 14% of
the core's width is kept east of the reorder buffer for the parser's aligner
and the dispatcher pins.

Pins
~~~~

Pins are placed by side from the data flow. On the south edge the AXI read
address pins take the western 45% below the translation ways, and the read data
pins the eastern half below the reorder buffer. The host link takes the
northern half of the west edge and the IOMMU links the southern half. The
counts are for ``OUTSTANDING`` of 64 (one ID bit more at 128).

=====  ===================================================  ====
side   interfaces                                           pins
=====  ===================================================  ====
west   host link (north half), IOMMU links (south half)     160
south  AXI read address (west part), read data (east part)  336
east   dispatcher                                           268
north  clocks, resets, scan                                 37
=====  ===================================================  ====

The south edge offers about 5,400 M5 tracks and the east edge about 3,400 M4
tracks, so the pin counts are no constraint.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. One M7 track in three, starting with the first, is
blocked by a routing obstruction one wire wide over the whole block and kept
for GPU top-level routes. With a 64 nm M7 pitch the block keeps about 2,700 of
the 4,050 M7 tracks across its 259.2 um width. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The grid uses the M1 and M2 cell rails, vertical M5 straps that also reach the
macros' M4 power pins, and a mesh of horizontal M8 and vertical M9 straps. M6
and M7 carry no straps, only the via stacks from M5 to M8. The M5 strap pitch
is 28 times the 0.192 um period of the M7 reservation, so each strap pair lies
under the two free M7 tracks between two reserved ones, and its stacks land
there without reducing the reservation. The block's supply pins are its M9
straps. The M8 straps are twice as dense as the M9 straps, because the drop at
the macros comes mostly from the via stacks between M5 and M8 over them.

======  ===================================  =========  =========
layer   use                                  width, um  pitch, um
======  ===================================  =========  =========
M1, M2  cell rails along the rows            0.018      0.54
M5      VDD and VSS strap pair, 0.072 apart  0.12       5.376
M8      horizontal mesh                      1.6        6.0
M9      vertical mesh and supply pins        1.6        12.0
======  ===================================  =========  =========

Static drop must stay within 2% of each rail, with each 64x256 macro at 3 mW
and each 128x64 macro at 2 mW (23 mW for the macros). Cell power comes from the
activity of the sustained workload run.

Timing plan
-----------

============  =====  ========  =================  ================
clock         mode   period    setup uncertainty  hold uncertainty
============  =====  ========  =================  ================
``clk_core``  func   1.142 ns  35 ps              8 ps
``clk_host``  func   2.0 ns    60 ps              8 ps
both          shift  10 ns     as in func         as in func
============  =====  ========  =================  ================

Setup is checked at SS (0.63 V, 100 C), hold at FF, and both at TT, with 5% OCV
on cells and nets early and late. The fakeram views are typical only, so the
macros carry a 10% derate, and every figure that rests on them is an estimate.
Port delays are counted from the mean clock arrival of the clock's registers.
Their values are listed in the Ring fetcher integration notes, section Port
timing.

Each crossing and raw reset input carries ``set_max_delay`` of one
``clk_core`` period with ``-ignore_clock_latency``, and ``set_false_path
-hold``, because the two-flop synchronizers resolve the value and only the
delay into the first stage must be bounded.

========================  ============================================================
path                      plan
========================  ============================================================
translation access cycle  as budgeted under Sizes and margins
reorder-buffer read       data registered at the macro pins, aligner in the next cycle
suspend fan-out           one registered event, decoded locally in each unit
port inputs and outputs   a flip-flop at the pin, no logic before or after it
wide selects              a 64-way pick or a 16:1 dword mux, never both in one cycle
========================  ============================================================

After placement at SS, with scan flip-flops, clock gates, OCV and uncertainty,
the worst setup slack must be no worse than -57 ps (5% of the period) before
routing starts. The fakeram inputs need 50 ps of hold at FF, which is repaired
with buffers of whole drive strength, and the fakeram read data needs hold
buffers at SS (Clock trees).

The first placement, of the RTL at ``OUTSTANDING`` of 64 with placement
parasitics and ideal clocks, met both. Hold rests on the typical-only SRAM
view, so that figure is an estimate.

==============================  ======================  ============
figure                          after global placement  after repair
==============================  ======================  ============
worst setup slack, SS           +117.4 ps               +116.1 ps
total negative setup slack, SS                          0
worst hold slack, FF            -5.2 ps                 +0.1 ps
cells                                                   71,795
SLVT share                                              6.6%
utilization                                             52%
==============================  ======================  ============

Hold repair added 39 buffers, all on the write data of the context SRAM. The
worst setup path is the fetch engine's marking of outstanding-table entries at
an invalidation, where one flip-flop drives a 46-load AND3 into every entry's
mark, at 960 ps of 1,076 ps.

Test structures
---------------

The block has full scan with 16 chains, on ``scan_in[15:0]`` and
``scan_out[15:0]`` with ``scan_en``. Chains do not mix clock domains, so the
``clk_host`` flip-flops form chain 0 and the ``clk_core`` flip-flops fill
chains 1 to 15. No chain ends on a synchronizer's first stage. The ASAP7 scan
flip-flop (SDFH) has only an inverting output, so a chain may invert. The scan
ports stand in the RTL with ``scan_out`` tied low until the flow stitches the
chains. In the first stitched database chain 0 holds 491 flip-flops and chains
1 to 15 hold 1,104 or 1,105 each.

Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en``. They gate register groups that share an enable,
such as each outstanding-table entry, each fault record, the write pointers and
the context pipeline registers.

Kit update margins
------------------

A later kit update bans xp33 and xp67 cells of every Vt and SLVT and-or-invert
and or-and-invert cells of three or more inputs, and raises M2 to M7 wire
capacitance by 10% in both the placement RC and the extraction rules. It is
taken by ECO on the signed-off database with the outline, pins and macro
placement unchanged. ``make kit-update`` derives the updated kit into the build
folder (173 banned masters) and checks it against the installed one.

The margins are measured, not estimated. The third pass's routed database was
timed by the sign-off command with the installed and with the scaled
extraction rules (runs 46 and 50), and its 184 banned instances were then
swapped in the timer to LVT on the same footprint, the 27 HB4xp67 hold buffers
to BUFx2 (run 51).

=====================  =========  =========  =======  =======  ==========================
figure                 installed  scaled     loss     swaps    kept at sign-off
=====================  =========  =========  =======  =======  ==========================
setup at SS            31.3 ps    0.1 ps     31.1 ps  6.3 ps   38 ps (floor 30)
data slew at SS        0.3133 ns  0.3418 ns  28.5 ps           at most 0.290 ns
clock slew at TT       59.2 ps    63.5 ps    4.4 ps            at most 55 ps
port skew at SS        51.8 ps    50.2 ps    none              at most 57.1 ps (the limit)
capacitance            11.6 fF    12.7 fF    1.1 fF            under 21 fF
hold at SS             -7.2 ps    -16.5 ps   9.3 ps            repaired in the ECO
hold at TT             3.4 ps     -0.1 ps    3.4 ps            repaired in the ECO
hold at FF             -4.6 ps    -8.3 ps    3.7 ps   7.6 ps   repaired in the ECO
=====================  =========  =========  =======  =======  ==========================

The swaps cost hold at FF because a BUFx2 has less delay than the HB4xp67
that it replaces. Those 27 hold buffers came from the flow's repair after
detailed placement, which does not read ``DONT_USE_CELLS``; the place stage
now sets the list in that step's hook, so the fifth pass holds no xp33 or xp67
cell and every banned instance left is an SLVT and-or-invert cell with an LVT
twin on its footprint.

The margins are kept, and the update is absorbed, without new wire wherever a
Vt swap serves, since a swap keeps footprint and pins and the post-route
repair with new wires does not fit the machine (flow/eco.mk):

* Setup: the repair stage after routing swaps the two slowest cells of each
  worst path under 38 ps at SS to a faster Vt, where 10 ps of hold stays
  (``ECO_SETUP_TARGET``). On the fourth pass's routed database 8 swaps took
  setup from +19.6 to +41.7 ps at SS in the flow's timing, hold unchanged
  (run 61).
* Data slew: swaps of five drivers to a faster Vt took the pins over 0.290 ns
  from 55 to 35 on the same database (run 63); the 35 left are loads of one
  net whose driver, a BUFx10, is SLVT already, so this margin is not kept
  without a buffer and new wire. The kit-update ECO therefore splits a net
  that the swaps leave over the limit (below).
* Clock slew: the clock stage splits leaf clusters wider than 25 um from their
  centre (flow/scripts/clock_leaves.tcl).
* Hold and the losses left: the ECO repairs them under the scaled parasitics
  by Vt swaps. On the fourth pass (without its 27 HB4xp67) the ECO's 158
  banned swaps took setup at SS from -11.9 to -16.4 ps, and 5 setup swaps then
  to +8.3 ps; 5 slew and hold swaps left hold at +2.9 ps at SS and +1.4 ps at
  FF; the 11 pins of one net over the slew limit stayed, since their driver is
  SLVT already (run 62).
* Slew left after the swaps: on the fifth pass the update took one 38-load net
  (net9998) to 0.3316 ns at SS, and its SLVT BUFx6f driver sat at one end of
  it: 61 ps at the driver, 332 ps at the far loads, so the wire's resistance
  set the slew. In the timer a BUFx12 driver gave 319.3 ps and a BUFx24
  314.8 ps (run 77). The ECO therefore splits such a net: a new buffer of the
  driver's master takes the loads beyond half the farthest load's distance,
  from their centre. It goes into fill with every other cell locked, and the
  two changed nets are routed in a window session of their own
  (flow/scripts/eco_patch.tcl, eco_route.tcl), which holds the wires of the
  nets around them. On the fifth pass the far loads came to 87 ps at SS
  (run 77).

The same table holds for the original flow's other margins: utilization under
65%, SLVT cells at most 32%, and no xp33 or xp67 cell, hold repair included
(``DONT_USE_CELLS``).

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The fault, replay and invalidation rules and the context pipeline were
model-checked with Murphi before their RTL was written, and the link model now
follows the split of miss slots from fault records. Both models are in
``model/murphi/``, and ``make model`` runs them with Rumur, outside CI, with
the generated C compiled at ``-O2 -mcx16`` on four threads. A violation fails
the target.

The IOMMU link model follows the messages between the block and the IOMMU:
MISS requests under a miss slot, their XLATE or FAULT answers, PAGE requests
under a fault record, COMPLETE messages, invalidations and INV_DONE. The
block's side holds the miss slots, the fault records and their arrival order,
the miss wait, record wait and suspend flags, the queue epochs, one allocation
stage, the reorder buffer and the parser's jumps and returns. Each line of a
queue lies on a page of its own, so a line can miss while an older line of its
queue waits in the reorder buffer. The IOMMU answers misses in any order,
starts a page-in only on a PAGE request, completes page requests in their
order with the page mapped or still absent, and may invalidate a page at any
time. A message that meets a slot or record in a state that does not expect it
is an error. The model also checks that

* a queue holds at most one open miss and at most one live record, and its
  miss wait, record wait and suspend flags agree with them,
* a queue waits for a record only while every record is in use,
* a slot keeps a fault's page exactly until the record's PAGE request leaves,
* PAGE requests leave in arrival order, every COMPLETE meets the oldest record
  that has none yet, and records retire in arrival order,
* a queue's lines are issued in order, and a replay starts at the faulting
  line only after the parser has passed every older line of the queue,
* no read with an invalidated translation is outstanding when INV_DONE is
  sent, and a stale line never matches a wrapped epoch.

The progress run stops the host at some point and checks two properties, each
as a state that can always be reached. The first is that every enabled queue
can fetch all its lines and the link can drain. The second applies once the
IOMMU has also stopped completing page requests, as during a long page-in.
Every enabled queue must then still fetch all its lines, unless it is
suspended by its own fault or waits for a record after its own fault. With the
earlier rule, under which a miss needed a free record, the second property
fails (finding 7 below).

The model settles four points that the protocol left open, and the design
follows them. A record sends its PAGE request even when it has become void
before the request leaves, so every record takes its COMPLETE and retires in
order. A fault answer takes the reorder index of the queue's last issued line,
which cannot change while the queue's miss is open. An XLATE for a stale slot
is still installed, because the translation is right whatever the queue's
path. A queue that waits for a record translates again when any record is
freed, a void one included, or goes on along its new path when its epoch
changes.

The context pipeline model steps the pipeline one clock edge at a time:
arbitration with the fetch port first, the single-port SRAM read, the modify
stage with its bypass, the write stage and the epoch flip-flops. The fetch
engine and the parser send reads, updates, jumps and returns with the epoch and
level of their last read, and the configuration port sends enables and the
increments of disables. Each operation is compared in the modify stage with a
reference row and epoch that are updated at once in acceptance order. The model
checks that an operation sees every earlier operation on its queue, that no
update is lost, that an update whose read was followed by an epoch change is
never applied, that the idle pipeline holds the reference, and that a fetch
operation waits at most two cycles.

=======  ================================  ===============================================  =========  ===========  =====  ========================
release  run                               size                                             states     rules fired  time   result
=======  ================================  ===============================================  =========  ===========  =====  ========================
1.0      ``iommu_link``                    3 queues, 2 miss slots, 2 records, 2 lines a     4,190,044  17,657,179   184 s  no error
                                           queue, 1 reorder line, channels of depth 1,
                                           epochs modulo 4, no invalidation or disable
1.0      ``iommu_link_invalidate``         3 queues, 1 miss slot, 1 record, 1 line a        384,195    2,212,473    12 s   no error
                                           queue, 2 reorder lines, invalidations,
                                           disables, translations without read permission
1.0      ``iommu_link_two_queues``         2 queues, 1 miss slot, 1 record, 2 lines a       3,216,677  16,225,968   63 s   no error
                                           queue, 2 reorder lines, invalidations,
                                           disables, translations without read permission
1.0      ``iommu_link_progress``           3 queues, 2 miss slots, 2 records, 1 line a      77,745     337,222      4 s    no error, liveness holds
                                           queue, 2 reorder lines, invalidations,
                                           translations without read permission
1.0      ``context_pipeline``              2 queues, levels 0 and 1, 2 pointer values,      2,016,448  16,663,008   300 s  no error
                                           1-bit epoch
1.1      ``iommu_link``                    2 queues, 2 miss slots, 2 records, 2 lines a     4,557,373  22,221,152   63 s   no error
                                           queue, 1 reorder line
1.1      ``iommu_link_invalidate``         3 queues, 1 miss slot, 1 record, 1 line a        8,974,709  58,183,047   111 s  no error
                                           queue, 2 reorder lines, invalidations,
                                           disables
1.1      ``iommu_link_two_queues``         2 queues, 1 miss slot, 1 record, 2 lines a       1,914,348  10,493,065   15 s   no error
                                           queue, 2 reorder lines, disables, no
                                           invalidations
1.1      ``iommu_link_progress``           3 queues, 2 miss slots, 2 records, 1 line a      883,224    4,390,126    21 s   no error, liveness holds
                                           queue, invalidations
1.1      ``context_pipeline``              2 queues, 1 pointer value, 3 epochs              2,936,016  21,327,714   33 s   no error
1.1      ``iommu_link_parser_wrap``        1 queue, must fail                                                       <1 s   fails as expected
1.1      ``context_pipeline_parser_wrap``  as ``context_pipeline``, must fail                                       <1 s   fails as expected
=======  ================================  ===============================================  =========  ===========  =====  ========================

The release 1.0 times were measured on two threads, and the context model took
140 s on four. Three queues at two lines with invalidations and disables ran
past ten minutes, so the main link run has neither. The second run adds both at one line
a queue with one slot and one record, and the third at two queues with two
lines each. The link model keeps one invalidation at a time and channels of
depth 1, and treats the translation pipeline ahead of the allocation stage as
atomic. It leaves out translation-cache sets and replacement, the install hold,
the kept page-crossing translations, address spaces, run lengths and the
16-line cap, doorbells, the enable's epoch increment, partial packets, restart
offsets and data. Its request port sends INV_DONE first and otherwise a MISS or
a PAGE request in either order, which includes the design's order. The model
takes translations while an invalidation is open, whereas the block holds its
whole response link then and after an install. The model's IOMMU takes requests
whatever the state of its response link, which is the rule that keeps the
block's link live in both cases. The progress properties say that progress can
always be reached, so they do not show that an arbitration is fair, and they
were checked at one line a queue only.

The context model leaves out BASE, the second indirect-buffer level and the row
fields that no operation reads. A 4-bit epoch did not finish within five
minutes, so it runs with one bit, and a read that has seen two epoch changes is
no longer checked. A context model with the epoch condition on updates removed
or the write-stage bypass removed was seen to fail. Switches in the link model
bring back earlier rules, and five were seen to fail: a miss that needs a free
record (finding 7), a stale fault answer that takes a record (finding 8), PAGE
requests sent out of arrival order, a miss reported before the older lines of
its run are allocated (finding 2), and an epoch compare in place of the stale
flag, which a jump and three disables under one miss brought back to its value
(finding 3). An IOMMU that takes requests only when it can answer (finding 4)
needs two slots with invalidations, and such a run did not finish in 150 s on
two threads, so the finding rests on the earlier two-queue model.

The release 1.1 runs are those of the models in ``eco/read_error/murphi/``,
which add the bad-line response, the stop and the notice. They were run by
``make model`` on four threads on 2026-12-23, and the whole target took 8 min
37 s. The release 1.0 runs of that target gave their state counts unchanged.
The two runs that must fail are described below.

The models found eight faults in the rules as first written. Each fix is part
of this specification, and the testbench repeats each case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 40 16

   * - #
     - Failing case
     - Rule in this design
     - Run
   * - 1
     - A completion met an oldest record that was completed but still waiting
       for its older lines, and was applied to it.
     - A completion marks the oldest record that has none yet, and retirement
       stays at the head.
     - ``test=faults``, ``test=records``
   * - 2
     - A miss was reported while an older hit of its run waited for
       allocation, so the replay started before that line reached the reorder
       buffer.
     - The miss is reported once every older line of the run has been
       allocated.
     - ``test=faults``, ``test=records``
   * - 3
     - Under one waiting miss, a jump and three disables with enables between
       them brought a 2-bit epoch back to its value, and the late fault
       suspended the reconfigured queue and replayed at the wrong line.
     - A waiting miss is marked stale at any epoch change of its queue, and its
       fault is void.
     - ``test=disable``
   * - 4
     - With a second INVAL at the head of the stalled response link, an IOMMU
       that took requests only when it could answer, and a MISS ahead of
       INV_DONE in the request register, the link deadlocked.
     - The IOMMU sends one INVAL at a time and takes requests whatever the
       state of its response link (Ring fetcher interface, section Order
       rules).
     - ``test=inval``
   * - 5
     - A run that read the row before a disable wrote its pointer after the
       enable, overwriting the fresh ring start.
     - The CONTROL enable is held back while the queue has a run in the fetch
       engine, from grant to the run's end, and the enable also increments the
       epoch.
     - ``test=disable``
   * - 6
     - A disable and a redirect of one queue in the same cycle lost one
       increment.
     - The epoch adds both increments.
     - ``test=disable``
   * - 7
     - Two queues held both fault records while their page-ins were
       outstanding, and the third queue's miss was never sent, because a miss
       needed a free record. With page-ins stopped the third queue could not
       progress.
     - A miss needs only a free miss slot, and its XLATE or FAULT frees the
       slot. A fault takes a record and sends a PAGE request, or, with no record
       free, waits for one and translates again.
     - ``test=fault_storm``, ``test=records``
   * - 8
     - A line missed while the older line of its queue waited in the reorder
       buffer, and the parser took a jump in that older line. The FAULT then
       took a record, and on retirement the queue went back to the faulting
       line instead of the jump target.
     - A fault answer for a slot whose queue's epoch has changed since the miss
       takes no record and sends no PAGE request.
     - ``test=ib_fault``

Each run prints a ``COVERS`` line for the review findings and model
counterexamples that its case reproduces.

The release 1.1 models found two faults in the first design of the change,
and the design closes both. In the first, a stopped queue was enabled again
while its notice waited behind a stalled dispatcher. Its new ring's next bad
line then waited at the reorder buffer's head, while the notice waited for the
aligner to hold no dword of the queue, which a packet running into that line
kept there, so the queue deadlocked. The CONTROL enable is now held while a
notice of its queue waits, and the notice waits only for the port
(``test=notice_enable``). In the second, a host disable of the queue in the
cycle after the stop's decision cancelled the stop, but the notice was still
sent. The notice is now pending only once the doorbell unit has taken the stop,
and a host disable of the queue in that cycle cancels it
(``test=stop_disable``).

A third counterexample holds for release 1.0 as well. If the enable's live
check leaves out the queue's lines in the parser, a bad line of a queue with
epoch e can wait in the parser while ``disp_ready`` is low, and the host can
disable and enable the queue eight times, so that the 4-bit epoch comes back to
e. When ``disp_ready`` rises, the stop finds its epoch current and applies to
the new configuration, and a good line held in the same way has its dwords
parsed into the new stream. The live check therefore covers the queue's beats
in the parser's skid buffer and decode register, a packet in the aligner that
can still fire, a redirect and a stop that waits for its decision. The runs
``iommu_link_parser_wrap`` and ``context_pipeline_parser_wrap`` model the
check without the parser and must fail (Ring fetcher design review, section
Known gaps).

Testbench
~~~~~~~~~

The reference model (``model/ring_model.py``) derives each queue's expected
packet stream from the memory image and the host words, one segment for each
enable of a queue. A segment cut by a disable, a reconfiguration or a core
reset is required only up to a prefix. ``model/make_cases.py`` writes each
run's memory, page table, host program and expected packets into
``tests/cases/``. The self-checking top-level testbench was written from this
specification by an engineer other than the RTL's authors. It checks every
queue's packets against the model, once each and in order, leaves the order
between queues free, and checks the port rules of the Ring fetcher interface on
every transfer. Its IOMMU model also fails a second miss for a page that only
one queue fetches while the first is unanswered, a MISS for a page whose
translation was installed with no invalidation or other install in its set
since, and any response transfer after an INVAL's transfer and before that
INVAL's INV_DONE. A segment can limit the packets that may still follow its
disable. The macro models lose their output at every clock edge without chip
enable, as the platform's behavioural fakeram models do. When a queue's fault
finds all 16 records holding a PAGE with no COMPLETE, the model fails any MISS
for that page before the next COMPLETE. This record-wait check applies to pages that one
enable period fetches with no indirect-buffer call, because only a freed record
or a host word can then end the wait. A program step can also expect a MISS for
a page within a bound of cycles, and the model fails the run when none comes.
At each invalidation the fabric model can hold back one of the reads then in
flight until all the others have returned, taking the IDs in turn, and returns
it 24 cycles later.

=======================  =========================================================================
run                      contents
=======================  =========================================================================
``test=workload``        sustained workload of 48 queues, the figures ``read_beat_pct`` and
                         ``disp_dwords_per_cycle_x100``
``test=one_queue+...``   the other 63 queues rung with nothing to fetch, then one queue
                         streaming a page-sized ring 2.5 times round with paced doorbells, the
                         figure ``one_queue_beat_pct``; then cases ``line_refill`` and
                         ``restart_order`` (below)
``test=ib+ib_fault``     both indirect-buffer levels, skipped calls, a buffer cut inside a packet,
                         a call as a buffer's last packet, ring wrap, a ring and a buffer across a
                         4 MB boundary, back-pressure on every port; then case ``ib_fault``
``test=asid+...``        one ring address in three address spaces, reconfiguration to another
                         space, unreadable translations; then cases ``inval_hold`` (an INVAL
                         presented while a full table holds an install) and ``inval_after_xlate``
                         (an INVAL in the cycle after an XLATE)
``test=faults+...``      faults with lines in flight, packets across the faulting page, a call in
                         the older lines, faults at both buffer levels, a miss in mid-run, then
                         three queues across page boundaries holding all three kept entries at
                         once, and after each release four installs that fill the old page's
                         set and a fourth queue that must miss on that page; then cases
                         ``split_fault`` and ``keep_hold``, three queues whose old pages are
                         kept while their next pages wait, and installs that bring each set's
                         replacement pointer back round to the kept way, so that a kept
                         translation overwritten or never taken shows as a MISS for its page
``test=records+...``     20 queues faulting together with completions held, replays that miss
                         and fault again, then two waves with every record held, in which each
                         of the 64 queues waits once for a fault record; then case
                         ``fault_storm``
``test=disable+...``     disable and reconfiguration of suspended and busy queues, base write of
                         an enabled queue, 16 disables under an unanswered miss, an enable held
                         by a run that waits for allocation; then cases ``wrap_held_call``,
                         ``wrap_aligned_call`` and ``wrap_plain``, eight disables and enables of a
                         queue whose line waits in the parser behind ``disp_ready`` low
``test=inval+...``       invalidation of pages in use, of unused pages, back to back, of an
                         indirect buffer's page, then 72 invalidations of an unused page while
                         one queue streams at a fabric latency of 150 to 250 cycles, with one
                         read in flight held back at each until after all the others, the IDs
                         taken in turn; then case ``shared_set``
``test=reset_core+...``  core reset in mid-traffic with a fault held, host words and an
                         invalidation presented in the first cycle after it, a second reset
                         inside an indirect buffer; then cases ``reset_remap`` and
                         ``lookup_stall`` (long stalls of ``m_axi_arready`` and ``disp_ready``)
``test=reset_host``      host resets among doorbell streams on all 64 queues, doorbells close
                         behind each other and behind a held enable, unknown opcodes, an enable
                         and a doorbell as the last words in the FIFO at a reset
``test=random +seed=1``  16 queues with both buffer levels, faults, remapping invalidations,
                         re-enables, read errors, interleaved beats, back-pressure everywhere
``test=random +seed=2``  the same with another seed
=======================  =========================================================================

The bench does not cover scan, which has its own shift simulation through every
chain, clock ratios other than the nominal one, ``OUTSTANDING`` other than 64,
a write pointer off a packet boundary (whose outcome is unspecified), or a
CONTROL word lost to a host reset.

All twelve runs pass on the RTL at commit 70f1f4f with ``OUTSTANDING`` of 64,
in ``signoff run signoff/ring_fetcher.toml`` (run 140). The throughput figures
rest on RTL simulation with behavioural SRAM models, and are rounded to the
nearest whole number.

===========================================  =====  ===
figure                                       floor  run
===========================================  =====  ===
``read_beat_pct`` (``test=workload``)        100    100
``disp_dwords_per_cycle_x100``                      767
``one_queue_beat_pct`` (``test=one_queue``)  97     99
``one_queue_disp_dwords_per_cycle_x100``            796
===========================================  =====  ===

In the workload window the first beat came a mean of 123 cycles after its AR,
above the fabric's bound of 120, because the R channel was saturated and the
fabric queued its beats. The dispatched rate of 7.67 dwords per cycle against 8
per beat is the cost of lines fetched again at interleaved run ends.

A run named ``test=a+b`` runs its cases in turn. Both resets are held between
cases, and each case starts on a multiple of the two clocks' common period, so a
case prints the same lines in a run as alone. The cases after the twelve run
names above (``split_fault``, ``ib_fault``, ``line_refill``, ``shared_set``,
``reset_remap`` and ``fault_storm``) repeat the cases of the Ring fetcher design
review, section Second review. Case ``restart_order`` is described below. A
failing case ends its run.

The mutant and coverage checks of the sign-off command pass at commit 70f1f4f
on the twelve runs (run 140). The default arm of the fetch engine's planning state, whose
codes 6 and 7 are never entered, is excluded from coverage with that reason
(signoff/ring_fetcher.toml).

=============================  =====  ======  =======
check                          bar    result  commit
=============================  =====  ======  =======
mutants caught, all modules    26/30  29/30   70f1f4f
mutants caught, control logic  14/20  20/20   70f1f4f
line coverage                  90%    100%    70f1f4f
branch coverage                90%    100%    70f1f4f
=============================  =====  ======  =======

The final phases of ``test=records``, ``test=inval`` and ``test=faults`` catch
the mutants of the record wait, of an outstanding entry's invalidation mark and
of the release of a kept entry. Case ``keep_hold`` catches a kept entry whose
way follows every allocation and a kept entry taken for a queue that did not
ask for one; with the fakeram models that lose their output without chip
enable, both had survived the other cases. The one survivor changes the reset value of the
parser's restart offset (``restart_dw`` in ``rtl/packet_parser.v``) from 0 to
16. A restart line looks up its offset when it enters the parser's input
buffer (``rtl/packet_parser.v``, lines 105 to 109). It normally comes after a
line of its own queue whose offset the parser stored when it left the stream
(section Runs), so the reset value is never read. If it came directly after
its own queue's line, the offset would be stored a cycle too late for that
lookup. The tool's equivalence proof of this mutant did not finish, and that
order is not proven absent.

A queue restarts when another queue's run is still open as its next run is
planned. If that run's first line misses, the miss closes it three cycles after
its handover, or four with an install write in the way, while the next run's
start is decided five cycles after it, so the planner sees no open run and
continues the stream. The order is therefore avoided by one cycle. The bench
checks it at the AR port, where the parser's input order is the read order: a
ring line of one queue read twice in a row fails unless a doorbell's write
pointer lies inside it or it is line 0 after the queue is enabled again. Lines
of indirect buffers, which queues may share, are not checked. Case
``restart_order`` streams one queue in short runs while twelve queues have their
pages invalidated before every doorbell, so that their runs open with a miss.
The check never fired on the RTL. A copy of the RTL that sees a closed run two
cycles late fails it, and so does one in which every run restarts.

Own checks
~~~~~~~~~~

Three checks of the project's own cover what the sign-off command does not
measure. Each has a self-test target that spoils its input and must fail.

==============  ==========================================================  ====================================
target          check                                                       result
==============  ==========================================================  ====================================
``xcheck``      four-state Icarus run of the RTL through power-up, traffic  pass at commit 28f26e4, 9 packets in
                and each reset alone, failing on an unknown control output  three bursts, 2,778 core cycles
                after its reset latency or one not low in reset
``vt-check``    SLVT share of the synthesised netlist and the latest        pass, 9.20% of 73,788 cells in the
                database against 32%, without fill, tap, decap and macros   synthesis at ``OUTSTANDING`` of 64
``scan-check``  shift simulation of the stitched netlist through all 16     pass on the first stitched database,
                chains, with each chain's length and polarity traced from   1,169 bits through each chain
                the database
==============  ==========================================================  ====================================

The first ``xcheck`` run failed. The reorder buffer built its write select by
shifting the write-valid bit by the line number, which is unknown until the
first beat, so the select went unknown, and the buffer stayed stuck until a
core reset. Silicon and gate-level simulation were not affected. The select is
now built from the valid bit first.

Release 1.1: AXI read errors
----------------------------

Release 1.0 does not read ``m_axi_rresp``, so a line that the fabric answers
with SLVERR or DECERR is parsed as commands (Ring fetcher design review,
section Known gaps). Release 1.1 keeps a response code for each reorder-buffer
line, never dispatches the data of a bad line, stops the line's queue where the
parser would have used the line, and reports the stop in the queue's stream on
the dispatcher port. The behaviour at the ports is specified in the Ring
fetcher interface, sections AXI read port, Error notice, Read errors and Where
requests meet. Ports, pins, widths, the rate and the translation hit latency do
not change. With every response OKAY the block behaves as in release 1.0,
apart from the later read of a line's first half.

Release 1.1 is built as a functional ECO of the block after the kit update.
Release 1.0's RTL and scripts are not edited, so make still rebuilds both of
its levels.

==============  ===========================================================================
item            name
==============  ===========================================================================
level           ``ring_fetcher_read_error``, ``signoff/ring_fetcher_read_error.toml``
RTL patch       whole patched copies of ``reorder_buffer.v``, ``fetch_engine.v``,
                ``packet_parser.v``, ``doorbell_config.v`` and ``ring_fetcher.v`` in
                ``eco/read_error/rtl/``, laid by make over a copy of ``rtl/`` in
                ``build/read_error/rtl/``
start database  the final database of ``ring_fetcher_eco``
make target     ``make read-error-eco``
==============  ===========================================================================

Response codes
~~~~~~~~~~~~~~

The fetch engine registers ``m_axi_rresp`` at the pin beside ``m_axi_rid``
(``beat_resp``) and again beside the write line (``rob_write_resp``), and the
reorder buffer takes it with the beat. Each of the 128 lines has two code bits
in flip-flops beside its tag. The line's allocation clears them, and a beat
write sets them to the beat's response only while they are still 0 (OKAY).
They therefore hold the first response of the line that was not OKAY (1
EXOKAY, 2 SLVERR, 3 DECERR), and a line is bad when its code is not 0. The
head line's code is copied into the slot register at the macro pins with each
half, and travels with the beat through the parser's input skid buffer
(``head_code``, ``spare_code``) into the decode register (``p_code``).

The change adds 310 flip-flops, and ``doorbell_config`` gains none.

=====================  ====================  ========
register               unit                  bits
=====================  ====================  ========
``beat_resp``          ``fetch_engine``      2
``rob_write_resp``     ``fetch_engine``      2
line codes             ``reorder_buffer``    128 x 2
slot codes             ``reorder_buffer``    4 x 2
``bad_in_flight``      ``reorder_buffer``    1
``head_code``          ``packet_parser``     2
``spare_code``         ``packet_parser``     2
``p_code``             ``packet_parser``     2
``bad_seen``           ``packet_parser``     1
``stop_valid``         ``packet_parser``     1
``stop_wait``          ``packet_parser``     1
``stop_request``       ``packet_parser``     1
``notice_pending``     ``packet_parser``     1
``stop_queue``         ``packet_parser``     6
``stop_epoch``         ``packet_parser``     4
``notice_code``        ``packet_parser``     2
``notice_level``       ``packet_parser``     2
``notice_index``       ``packet_parser``     16
total                                        310
=====================  ====================  ========

Reading the head line
~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the head line's first half is read only once both of its
beats are written, so its code is final before any of its dwords reaches the
parser. Where the head line's read multiplexer picks the line's low-half
written flag, an AND term adds its high-half written flag. The two halves lie
in separate macros, so both can be read in the cycle after the second beat is
written, as the second half already was. The reorder line's loop in section
Throughput is counted to the last beat and the turnaround after it, so the
bound of 2N cycles stands, and the workload run's floor of 100 applies to
release 1.1 unchanged.

One bad line in the parser
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser handles one bad line at a time, so it needs one stop record and one
notice. The reorder buffer sets ``bad_in_flight`` when it reads the low half
of a bad line. While the flag is set, a bad line at the head is not read. Its
low half waits, and the lines behind it wait too, because the buffer is read in
order. Good lines are never held. The parser clears the flag (``bad_done``)
in any of these cases:

* the notice is loaded into the dispatcher port registers,
* the host cancels the stop (``stop_cancel``),
* the stop is decided not to hold,
* the beat that decides the line leaves the decode stage without setting a
  stop record. This is the line's first beat with a used dword, or its second
  beat if it has none.

A single bad line therefore holds back no other queue, but a run of bad lines
passes the head one line at a time. The low half of a bad line is in the
decode register four cycles after its read and can be taken at once. A line
that stops nothing is decided in the next cycle, which clears the flag, and the
next bad line is read in the cycle after that. The head thus takes about six
cycles for each bad line instead of about two, and the lines of every queue
behind the run wait. This figure is an estimate from the pipeline depth, not a
measurement. The line that stops its queue keeps the flag set until its notice
is loaded, however long the dispatcher holds the notice off (section Error
notice). A page that returns DECERR while one queue has 32 lines of it in
flight makes such a run. The first line stops the queue and the other 31
follow as stale lines.

Stop in the parser
~~~~~~~~~~~~~~~~~~

A beat of a bad line with a used dword (a dword count in the decode register
other than 0) is dropped and never written into the aligner. A first-half beat
cuts the queue's stream as a stale line does. It waits in the decode stage
until the packets already complete in the aligner have left, and the packet in
progress is then discarded. The second half is dropped with it. When only the
second half has used dwords, it leaves the decode stage at once, and the
packet in progress stays in the aligner unfinished until the next line that
enters the parser discards it. No packet that needs a dword of the bad line is
dispatched, and each packet that ends before the line's first used dword is
dispatched as in release 1.0.

The line's first beat with a used dword sets the stop record (``stop_valid``,
``stop_queue``, ``stop_epoch``) as it leaves the decode stage (``p_take``),
whatever the queue's epoch is at that moment. Two cases set no record: an
indirect-buffer jump or return of the same queue and epoch has already cut the
line (``last_valid``, ``last_queue`` and ``last_epoch`` match it), or a record
of the same queue and epoch exists. ``bad_seen`` marks a line that its first
half has decided, so its second half decides nothing. While the record is
valid, every later beat of that queue and epoch is dropped in the decode
stage. The record clears in the cycle after ``epoch_vec`` shows the queue's
epoch different from ``stop_epoch``. A beat that entered the decode register
just before the epoch moved is therefore still dropped, and no later beat of
the queue reaches the aligner with the line's epoch.

The stop itself is decided later. The record also sets ``stop_wait``, and the
decision is taken in the first cycle in which the aligner holds no complete
packet of the queue and no return of it is pending, that is, when
``ctx_valid && ctx_queue == stop_queue && (complete || ib_end)`` is false. This
is at the earliest the cycle after the record is set. Complete packets of the
queue that end before the bad dwords leave first. A call among them, or a
pending return, fires as usual and cuts the line through ``last_valid``. The
stop holds only if, in the decision cycle:

* the queue's epoch in ``epoch_vec`` still equals ``stop_epoch``,
* no jump or return of the same queue and epoch is recorded (``last_valid``,
  ``last_queue`` and ``last_epoch`` do not match the record),
* no epoch step of the queue is in flight (``inc_valid`` for it),
* the host is not disabling the queue (``disable_now`` in ``doorbell_config``).

If it holds, ``stop_request`` is set. Otherwise the line is dropped without a
stop or a notice, as a stale line or a line after a jump or return is. A line
with no used dword sets no record and stops nothing. The epoch condition is
the one under which a jump is applied. It gives a host disable or
reconfiguration that came first precedence over the stop, even when the bad
line waited in the parser behind a stalled dispatcher, and the record keeps the
queue's later beats of that epoch out of the aligner in that case too.

Stop in the doorbell unit
~~~~~~~~~~~~~~~~~~~~~~~~~

The stop takes effect one cycle after the decision, through the disable path
of ``doorbell_config``. The queue's enable and pending flags are cleared, and
its epoch step goes out on ``inc_valid`` and ``inc_queue`` as a host disable's
does. The other units take it as they take a host disable. The queue's epoch in
``queue_context`` steps, so the parser drops the queue's younger lines as
stale. The fault unit marks the queue's open miss stale, and voids a waiting
record and clears its suspend. The record still takes its COMPLETE in order and
restarts nothing.

The epoch-step register carries one queue per cycle, so the stop waits while
the host is disabling another queue (``stop_taken`` needs ``disable_now``
low). A host disable or reconfiguration of the same queue at any time before
the stop takes effect cancels the stop and its notice:

* before the decision, through the epoch compare or ``inc_valid``,
* in the decision cycle, through ``disable_now``,
* while ``stop_request`` waits, up to and including the cycle in which the
  stop would take effect, through ``stop_cancel``.

The bad line is then dropped, the record keeps the queue's later beats of that
epoch out of the aligner, and no notice is sent. A doorbell applied in the
same cycle as the stop is lost, since the queue is disabled. The flags of
other queues do not change.

Error notice
~~~~~~~~~~~~

The notice carries the queue, the code, and the buffer level and line index of
the bad line's tag (``p_level``, ``p_index``), in the format of the Ring
fetcher interface, section Error notice. It is sent only when the stop takes
effect, which sets ``notice_pending``. It is loaded into the dispatcher port
registers (``disp_valid``, ``disp_data``, ``disp_count``, ``disp_queue``) when
``notice_pending`` is set, the output skid buffer is empty and the port is free
(``disp_valid`` low or ``disp_ready`` high). It needs no condition on the
aligner, because the decision has already waited for the queue's complete
packets to leave. In that cycle the notice has priority. A multiplexer at the D
pins of the port registers selects it, and a packet dispatched in the same
cycle goes into the output skid buffer behind it. The enables of the port
registers' clock gate (``u_out_gate``) and of the skid buffer's gate
(``u_spare_out_gate``) gain the notice's terms. Loading the notice clears
``bad_in_flight``.

The notice follows each packet of its queue that was dispatched before it.
Packets of other queues may come before or after it. A CONTROL enable of the
stopped queue is held back until the notice has been loaded, as it is while
the queue has lines in flight, because ``live_seen`` in ``doorbell_config``
also takes a waiting notice of the command's queue (``notice_pending`` with
``stop_queue`` equal to ``cmd_queue``). No packet of the queue's next enable
period can then pass the notice. The host recovers with its configuration
words and rings again, and the block offers no resume inside the stream.

The wait for the notice has no bound. The skid buffer fills only in a cycle in
which a packet is dispatched while ``disp_valid`` is high and ``disp_ready``
low, or behind the notice itself. If the dispatcher drops ``disp_ready`` in
exactly the cycles in which the skid buffer is empty, while other queues
dispatch in every cycle, the notice never loads. The held CONTROL enable, the
host words behind it and any later bad line at the reorder buffer's head wait
with it. Two cycles in a row with ``disp_ready`` high always let the notice
through, because the first empties the skid buffer if it is full. This limit
is stated in the Ring fetcher interface, section Error notice, and is not
fixed in release 1.1.

ECO method
~~~~~~~~~~

The patched copy of the RTL is synthesized with the flow's own synthesis
settings, with the updated kit's banned masters added to the dont-use list so
that the new logic cannot map to SLVT and-or-invert cells of three or more
inputs. That netlist becomes the new level's ``files.synth`` and the reference
of its equivalence check. The ECO starts from the kit-updated database, under
the updated kit's banned masters and scaled parasitics.

The ECO keeps every existing gate and adds only the new logic:

* the new flip-flops,
* the code write decode and the read multiplexer of the head line's code,
* an AND term on the low-half written flags where the head line's read
  multiplexer reads them,
* the stop and notice logic,
* the notice multiplexer at the D pins of the dispatcher port registers,
* an enable term on every copy of each clock gate whose enable changes, since
  the clock stage splits a gate of more than 80 registers, such as the port
  registers' gate, into copies.

Copying the changed registers' whole fan-in cones instead would bring gates of
the aligner into the strip under both 256-bit buses, and would keep the old
enables of the gate copies, so the notice would never load. The result is
checked for equivalence against the patched synthesis. The ECO's cells come
from the allowed masters only, and the banned-master check reads the new
level's netlist and GDS.

Each new flip-flop is a scan flip-flop stitched into the ``clk_core`` chain
nearest to it. Chain 0, which holds the ``clk_host`` flip-flops, does not
change, and the 15 ``clk_core`` chains are kept within a few bits of each
other. A new flip-flop is clocked from an existing clock gate or leaf buffer
near it that carries its enable. No gate carries the enable of the line codes
(the line's allocation, or a beat write while the code is 0), so they take a
free-running leaf and hold their value through their data path, as the
written flags do.

Only the new cells are placed, with the macros, the ports and every unchanged
cell locked. Only the changed nets are routed, through the post-route ECO
stage in routing windows (flow/scripts/eco_patch.tcl, eco_route.tcl). Timing
is then repaired under the scaled extraction, the block is filled, and the
database, DEF, GDS, netlist and SPEF are written.

The patch's size, in cells and changed nets, is counted from a trial on the
kit-updated database before the routing budget (window groups, threads and
memory) is set. The trial comes first because the routing windows have not yet
taken a patch of this kind. The signed-off kit-update ECO routed two nets
(runs/16_release.rst). The largest patch tried, the third pass's hold repair of
334 nets, routed five window groups in 26 minutes and was stopped in the sixth
by the 9 GB memory limit (flow/eco.mk).
