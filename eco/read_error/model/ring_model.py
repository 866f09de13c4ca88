"""Expected packet streams of the ring fetcher, one segment per enable of a queue.

A segment cut by a disable, a reconfiguration or a core reset is only required
up to a prefix, unless the program waited for all of it before the cut.
A read error cuts a segment at the first used dword of the bad line, and the
queue's error notice follows the packets before it.
"""

PAGE_BITS = 16
LINE_BYTES = 64

OP_DOORBELL = 1
OP_BASE = 2
OP_CONTROL = 3

KIND_PACKET = 0
KIND_CALL = 1

# program operations, shared with the testbench
P_END = 0
P_HOST = 1
P_HOST_IDLE = 2
P_WAIT_SEGMENT = 3
P_WAIT_CYCLES = 4
P_WAIT_FAULTS = 5
P_HOLD_COMPLETE = 6
P_INVAL = 7
P_RESET_CORE = 8
P_RESET_HOST = 9
P_WAIT_INV_DONE = 10
P_WAIT_MISSES = 11
P_HOLD_DISPATCH = 12
P_MEMORY_WRITE = 13
P_REMAP = 14
P_WAIT_PAGES = 15
P_LET_COMPLETES = 16
P_HOLD_REQUESTS = 17
P_EXPECT_MISS = 18
P_HOLD_INVAL_READS = 19
P_FABRIC_LATENCY = 20
P_WAIT_NOTICE = 21
P_QUIET_PAGE = 22
P_READS_AFTER_NOTICE = 23
P_INVAL_AFTER_XLATE = 24

# AXI read responses
OKAY = 0
EXOKAY = 1
SLVERR = 2
DECERR = 3

# reads of a line that get its error responses
READS_EVERY = 0
READS_FIRST = 1
READS_LATER = 2

# notice checks of a segment
NOTICE_NONE = 0
NOTICE_OPTIONAL = 1
NOTICE_REQUIRED = 2

KEEP_MAPPING = 0xFFFFFFFF


def doorbell(queue, wptr):
    return (OP_DOORBELL << 60) | (queue << 48) | (wptr & 0xFFFFF)


def base_word(queue, address):
    assert address % LINE_BYTES == 0
    return (OP_BASE << 60) | (queue << 48) | ((address >> 6) & ((1 << 42) - 1))


def control(queue, enable, asid=0, size_log2=0):
    return (OP_CONTROL << 60) | (queue << 48) | (int(enable) << 32) | ((asid & 63) << 8) | (size_log2 & 15)


def header(kind, length, opaque=0):
    assert 1 <= length <= 8
    return ((kind & 3) << 30) | ((opaque & ((1 << 27) - 1)) << 3) | (length - 1)


class Page:
    def __init__(self, ppage, perm=1, faults=0, noread=0, delay=0):
        self.ppage = ppage
        self.perm = perm
        self.faults = faults
        self.noread = noread
        self.delay = delay


class LineError:
    """Responses of one physical line's beats, and where the parser's use of the line meets them.

    The fabric answers the reads that reads selects, and holds each second beat gap cycles behind its first.
    stream is (visit, dword) when the queue's stream sees the error: from that visit of the line in stream
    order (the parser's reads of it that carry used dwords), at dwords of the line from that offset on. A line
    whose erroneous reads the parser never uses has stream None.
    """

    def __init__(self, first, second, reads=READS_EVERY, gap=0, stream=(1, 0)):
        assert (first or second) and 0 <= gap < 256
        self.first = first
        self.second = second
        self.reads = reads
        self.gap = gap
        self.stream = stream

    @property
    def code(self):
        return self.first if self.first != OKAY else self.second

    @property
    def bits(self):
        return self.first | (self.second << 2) | (self.reads << 4) | (self.gap << 8)


def notice_word(index, level, code):
    return ((index & 0xFFFF) << 16) | (level << 4) | code


class Memory:
    """Physical lines, their read errors and the page tables of every address space."""

    def __init__(self):
        self.lines = {}
        self.pages = {}
        self.errors = {}

    def translate(self, asid, address):
        page = self.pages.get((asid, address >> PAGE_BITS))
        if page is None:
            raise KeyError("address space %d has no page for 0x%x" % (asid, address))
        return (page.ppage << PAGE_BITS) | (address & ((1 << PAGE_BITS) - 1))

    def read(self, asid, address):
        physical = self.translate(asid, address)
        line = self.lines.get(physical >> 6)
        if line is None:
            raise KeyError("no memory at 0x%x (virtual 0x%x, space %d)" % (physical, address, asid))
        return line[(physical >> 2) & 15]


class Segment:
    def __init__(self, number, queue, era, base, size_log2, asid):
        self.number = number
        self.queue = queue
        self.era = era
        self.base = base
        self.size_log2 = size_log2
        self.asid = asid
        self.end = 0
        self.cut = False
        self.waited = 0
        self.limit = None
        self.packets = []
        self.notice = None
        self.notice_waited = False
        self.silent = False

    @property
    def exact(self):
        return not self.cut or self.waited >= len(self.packets) or self.notice_waited

    @property
    def notice_mode(self):
        if self.notice is None or self.silent:
            return NOTICE_NONE
        if not self.cut or self.notice_waited:
            return NOTICE_REQUIRED
        return NOTICE_OPTIONAL


def call_target(d1, d2):
    return ((d2 & 0xFFFF) << 32) | (d1 & 0xFFFFFFC0)


def walk_buffer(memory, asid, base, ring_dwords, end, level, out):
    """Items of one buffer in stream order: (dwords of a packet or None, used dwords), calls expanded.

    A used dword is (address, line index in its buffer, level). The ring has ring_dwords set, and its
    pointer wraps there.
    """
    def place(position):
        if ring_dwords is None:
            return base + 4 * position, position >> 4
        return base + 4 * (position % ring_dwords), (position % ring_dwords) >> 4

    position = 0
    while position < end:
        first = memory.read(asid, place(position)[0])
        kind = first >> 30
        length = (first & 7) + 1
        if position + length > end:
            if level > 0:
                out.append((None, [place(p) + (level,) for p in range(position, end)]))
                break
            raise ValueError("write pointer inside a packet at dword %d" % position)
        used = [place(p) + (level,) for p in range(position, position + length)]
        dwords = [memory.read(asid, address) for address, _, _ in used]
        out.append((dwords if kind == KIND_PACKET else None, used))
        if kind == KIND_CALL and length >= 4 and (dwords[3] & 0xFFFFF) != 0 and level < 2:
            walk_buffer(memory, asid, call_target(dwords[1], dwords[2]), None, dwords[3] & 0xFFFFF, level + 1, out)
        position += length


def cut_stream(memory, asid, items):
    """Packets dispatched before the first used dword that meets a read error, and the notice word."""
    packets = []
    visits = {}
    previous = None
    for dwords, used in items:
        for address, index, level in used:
            line = memory.translate(asid, address) >> 6
            if line != previous:
                visits[line] = visits.get(line, 0) + 1
                previous = line
            error = memory.errors.get(line)
            if error is None or error.stream is None:
                continue
            visit, offset = error.stream
            if visits[line] >= visit and (address >> 2) & 15 >= offset:
                return packets, notice_word(index, level, error.code)
        if dwords is not None:
            packets.append(dwords)
    return packets, None


def ring_stream(memory, asid, base, size_log2, end):
    items = []
    walk_buffer(memory, asid, base, 16 << size_log2, end, 0, items)
    return cut_stream(memory, asid, items)


def buffer_pages(memory, asid, address_of, end, level, pages):
    """Pages a queue can fetch in one buffer up to end, and in the buffers it calls."""
    position = 0
    while position < end:
        first = memory.read(asid, address_of(position))
        length = (first & 7) + 1
        if position + length > end:
            break
        dwords = [memory.read(asid, address_of(position + i)) for i in range(length)]
        if first >> 30 == KIND_CALL and length >= 4 and (dwords[3] & 0xFFFFF) != 0 and level < 2:
            target = call_target(dwords[1], dwords[2])
            size = dwords[3] & 0xFFFFF
            for vpage in range(target >> PAGE_BITS, ((target + 4 * size - 1) >> PAGE_BITS) + 1):
                pages.add((asid, vpage))
            buffer_pages(memory, asid, lambda p, t=target: t + 4 * p, size, level + 1, pages)
        position += length


def segment_calls(memory, segment):
    """True when the segment's stream takes an indirect-buffer call, which redirects the queue."""
    ring_dwords = 16 << segment.size_log2
    pages = set()
    buffer_pages(memory, segment.asid, lambda p: segment.base + 4 * (p % ring_dwords), segment.end, 0, pages)
    return bool(pages)


def segment_pages(memory, segment):
    ring_bytes = 64 << segment.size_log2
    pages = set((segment.asid, vpage) for vpage in range(segment.base >> PAGE_BITS,
                                                         ((segment.base + ring_bytes - 1) >> PAGE_BITS) + 1))
    ring_dwords = 16 << segment.size_log2
    buffer_pages(memory, segment.asid, lambda p: segment.base + 4 * (p % ring_dwords), segment.end, 0, pages)
    return pages


def expected_segments(memory, program):
    """Walk the program and return the segments in enable order."""
    segments = []
    current = {}
    bases = {}
    era = 0

    def cut(queue):
        segment = current.pop(queue, None)
        if segment is not None:
            segment.cut = True

    def host_word(word):
        opcode = word >> 60
        queue = (word >> 48) & 63
        if opcode == OP_DOORBELL:
            segment = current.get(queue)
            if segment is not None:
                ring_dwords = 16 << segment.size_log2
                segment.end += ((word & 0xFFFFF) - segment.end) % ring_dwords
        elif opcode == OP_BASE:
            cut(queue)
            bases[queue] = (word & ((1 << 42) - 1)) << 6
        elif opcode == OP_CONTROL:
            cut(queue)
            if (word >> 32) & 1:
                segment = Segment(len(segments), queue, era, bases[queue], word & 15, (word >> 8) & 63)
                segments.append(segment)
                current[queue] = segment

    for op in program:
        kind = op[0]
        if kind == P_HOST:
            host_word(op[1])
        elif kind == P_WAIT_SEGMENT:
            segment = segments[op[1]]
            segment.waited = max(segment.waited, op[2])
        elif kind == P_WAIT_NOTICE:
            segments[op[1]].notice_waited = True
        elif kind == P_RESET_CORE:
            for queue in list(current):
                cut(queue)
            era += 1
        if kind in (P_RESET_CORE, P_RESET_HOST) and op[2] is not None:
            host_word(op[2])

    for segment in segments:
        segment.packets, segment.notice = ring_stream(memory, segment.asid, segment.base, segment.size_log2,
                                                      segment.end)
    return segments
