"""Expected packet streams of the ring fetcher, one segment per enable of a queue.

A segment cut by a disable, a reconfiguration or a core reset is only required
up to a prefix, unless the program waited for all of it before the cut.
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
P_INVAL_AFTER_XLATE = 24
P_KEEP_PAGE = 25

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


class Memory:
    """Physical lines and the page tables of every address space."""

    def __init__(self):
        self.lines = {}
        self.pages = {}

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

    @property
    def exact(self):
        return not self.cut or self.waited >= len(self.packets)


def call_target(d1, d2):
    return ((d2 & 0xFFFF) << 32) | (d1 & 0xFFFFFFC0)


def parse_buffer(memory, asid, address_of, end, level, out):
    """Packets of one buffer from dword 0 up to end, calls expanded."""
    position = 0
    while position < end:
        first = memory.read(asid, address_of(position))
        kind = first >> 30
        length = (first & 7) + 1
        if position + length > end:
            if level > 0:
                break
            raise ValueError("write pointer inside a packet at dword %d" % position)
        dwords = [memory.read(asid, address_of(position + i)) for i in range(length)]
        if kind == KIND_PACKET:
            out.append(dwords)
        elif kind == KIND_CALL and length >= 4 and (dwords[3] & 0xFFFFF) != 0 and level < 2:
            target = call_target(dwords[1], dwords[2])
            size = dwords[3] & 0xFFFFF
            parse_buffer(memory, asid, lambda p, t=target: t + 4 * p, size, level + 1, out)
        position += length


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


def ring_packets(memory, segment):
    ring_dwords = 16 << segment.size_log2
    out = []
    parse_buffer(memory, segment.asid,
                 lambda p: segment.base + 4 * (p % ring_dwords),
                 segment.end, 0, out)
    return out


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
        elif kind == P_RESET_CORE:
            for queue in list(current):
                cut(queue)
            era += 1
        if kind in (P_RESET_CORE, P_RESET_HOST) and op[2] is not None:
            host_word(op[2])

    for segment in segments:
        segment.packets = ring_packets(memory, segment)
    return segments
