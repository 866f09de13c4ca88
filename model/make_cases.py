#!/usr/bin/env python3
"""Write the directed testbench cases into tests/cases/<test>/.

    python3 model/make_cases.py            regenerate every case
    python3 model/make_cases.py --check    regenerate into a scratch folder and compare
"""

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_builder as cb  # noqa: E402
import ring_model as rm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAGE = 1 << rm.PAGE_BITS
INVAL_SWEEP_STEPS = 72


def workload():
    case = cb.Case("workload", 101)
    case.setup.update(fabric_latency_max=0, fabric_latency_spread=8, measure=cb.MEASURE_WORKLOAD,
                      iommu_rsp_latency_min=8, iommu_rsp_latency_max=16,
                      cycle_limit=14000, stall_limit=1000)

    # 48 queues of 64 lines, twelve rings to a page in each of four spaces
    queues = [q for q in range(64) if q % 4 != 3]
    size_log2 = 6
    ring_bytes = 64 << size_log2
    rings = {}
    for index, queue in enumerate(queues):
        asid = 4 + index % 4
        base = 0x3A1200000000 + asid * PAGE + (index // 4) * ring_bytes
        packets = []
        for _ in range((ring_bytes // 4) // 8 - 1):
            packets += case.packet(8)
        case.place_ring(asid, base, size_log2, packets)
        rings[queue] = (base, asid)

    for queue in queues:
        base, asid = rings[queue]
        case.enable(queue, base, size_log2, asid)
    for queue in queues:
        case.doorbell(queue, (ring_bytes // 4) - 8)
    return case


def one_queue():
    case = cb.Case("one_queue", 102)
    case.setup.update(fabric_latency_max=0, fabric_latency_spread=8, measure=cb.MEASURE_ONE_QUEUE,
                      cycle_limit=14000, stall_limit=1000)

    # one page-sized ring, refilled a quarter at a time so the stream runs 2.5 times round
    queue, asid, size_log2 = 21, 9, 10
    base = 0x5C0040000000
    ring_dwords = 16 << size_log2
    quarter = ring_dwords // 4
    packets = []
    for _ in range(ring_dwords // 8):
        packets += case.packet(8)
    case.place_ring(asid, base, size_log2, packets[:ring_dwords - 8])
    case.write(asid, base + 4 * (ring_dwords - 8), packets[ring_dwords - 8:])

    # every other queue is rung with nothing to fetch and must go idle after one empty run; a queue left pending
    # would take run slots and stop the busy queue's runs from being extended
    for other in range(64):
        if other != queue:
            case.enable(other, base + PAGE + other * 0x40, 0, asid)
            case.doorbell(other, 0)

    segment = case.enable(queue, base, size_log2, asid)
    case.doorbell(queue, 3 * quarter)
    total = 10 * quarter
    for step in range(1, 8):
        case.wait_segment(segment, step * quarter // 8)
        case.doorbell(queue, ((step + 3) * quarter) % ring_dwords)
    assert (7 + 3) * quarter == total
    return case


def indirect():
    case = cb.Case("ib", 103)
    case.back_pressure()
    case.setup.update(cycle_limit=12000, stall_limit=4000)
    rng = case.rng
    asid = 12
    code = 0x1F0A00000000
    unmapped = 0x1F0B00000000

    # level 2: a call that must be skipped, and a buffer that ends inside a packet
    deep = code + 0x30000
    deep_words = case.mixed(6) + case.call(unmapped, 64, 5) + case.mixed(5)
    case.place_buffer(asid, deep, deep_words)
    cut = code + 0x31040
    cut_words = case.mixed(4, nops=False)
    cut_size = len(cut_words) + 3
    case.place_buffer(asid, cut, cut_words + case.packet(6))

    # level 1: a long buffer across a page boundary, and one whose last packet is a call
    long_buffer = code + 0x1F800
    long_words = []
    for index in range(60):
        long_words += case.mixed(4)
        if index % 20 == 7:
            long_words += case.call(deep, len(deep_words), rng.randint(4, 8))
        if index == 41:
            long_words += case.call(cut, cut_size, 4)
    case.place_buffer(asid, long_buffer, long_words)
    ending = code + 0x40100
    ending_words = case.mixed(3) + case.call(deep, len(deep_words), 4)
    case.place_buffer(asid, ending, ending_words)
    plain = code + 0x50000
    plain_words = case.mixed(10)
    case.place_buffer(asid, plain, plain_words)

    # calls skipped at level 0: size 0, and length 3
    size_zero = case.call(unmapped, 0, 6)
    short = case.call(unmapped, 9, 4)[:3]
    short[0] = rm.header(rm.KIND_CALL, 3, rng.getrandbits(27))

    # queue 5: both levels, in doorbell steps, with words of unknown opcodes in between
    ring = code + 0x4000
    words = case.mixed(10)
    steps = [len(words)]
    words += case.call(long_buffer, len(long_words), 8) + case.mixed(3)
    steps.append(len(words))
    words += size_zero + short + case.mixed(5) + case.call(ending, len(ending_words), 4)
    steps.append(len(words))
    words += case.mixed(12) + case.call(plain, len(plain_words), 4) + case.mixed(4)
    steps.append(len(words))
    case.place_ring(asid, ring, 7, words)
    case.enable(5, ring, 7, asid)
    for step in steps:
        case.doorbell(5, step)
        case.host((rng.choice((0, 4, 9, 15)) << 60) | (5 << 48) | rng.getrandbits(48))
        case.idle(rng.randint(0, 60))

    # queue 6: the same buffers called from a second ring at once
    ring6 = code + 0x8000
    words6 = case.mixed(4) + case.call(long_buffer, len(long_words), 4) + case.mixed(2) + \
        case.call(plain, len(plain_words), 6) + case.mixed(3)
    case.place_ring(asid, ring6, 5, words6)
    case.enable(6, ring6, 5, asid)
    case.doorbell(6, len(words6))

    # queue 40: a ring of 64 dwords streamed three times round, with a packet across the wrap
    small = code + 0x6000
    size_log2 = 2
    ring_dwords = 16 << size_log2
    straddle = case.packet(8)
    straddle[4] = rm.header(2, 4, rng.getrandbits(27))
    lap = straddle[4:] + case.exactly(ring_dwords - 8) + straddle[:4]
    case.place_ring(asid, small, size_log2, lap[:ring_dwords - 1])
    case.write(asid, small + 4 * (ring_dwords - 1), lap[ring_dwords - 1:])
    segment = case.enable(40, small, size_log2, asid)
    previous = 0
    for end in (ring_dwords - 4, ring_dwords + 4, 2 * ring_dwords - 4, 2 * ring_dwords + 4,
                3 * ring_dwords - 4, 3 * ring_dwords + 4):
        case.wait_segment(segment, case.count(asid, small, size_log2, previous))
        case.doorbell(40, end % ring_dwords)
        previous = end

    # queue 41: a call that ends exactly at the ring end, so its return point wraps to dword 0
    wrap_ib = code + 0x52000
    wrap_ib_words = case.mixed(6)
    case.place_buffer(asid, wrap_ib, wrap_ib_words)
    ring41 = code + 0x7000
    lap41 = case.exactly(ring_dwords - 4) + case.call(wrap_ib, len(wrap_ib_words), 4)
    case.place_ring(asid, ring41, size_log2, lap41[:ring_dwords - 1])
    case.write(asid, ring41 + 4 * (ring_dwords - 1), lap41[ring_dwords - 1:])
    segment41 = case.enable(41, ring41, size_log2, asid)
    previous = 0
    for end in (ring_dwords - 4, ring_dwords, 2 * ring_dwords - 4, 2 * ring_dwords):
        case.wait_segment(segment41, case.count(asid, ring41, size_log2, previous))
        case.doorbell(41, end % ring_dwords)
        previous = end

    # queue 42: a call across the ring wrap; its last two dwords read as a 2-dword no-op on the first lap,
    # which needs address bits [34:32] = 1
    far_ib = 0x1F0900000000 + 0x4000
    far_ib_words = case.mixed(5)
    case.place_buffer(asid, far_ib, far_ib_words)
    call42 = case.call(far_ib, len(far_ib_words), 4)
    call42[2] = (2 << 30) | (call42[2] & 0x3FFF0000) | (far_ib >> 32)
    assert call42[2] & 7 == 1
    ring42 = code + 0x7400
    lap42 = call42[2:] + case.exactly(ring_dwords - 4) + call42[:2]
    case.place_ring(asid, ring42, size_log2, lap42[:ring_dwords - 1])
    case.write(asid, ring42 + 4 * (ring_dwords - 1), lap42[ring_dwords - 1:])
    segment42 = case.enable(42, ring42, size_log2, asid)
    previous = 0
    for end in (ring_dwords - 2, ring_dwords + 2, 2 * ring_dwords - 2, 2 * ring_dwords + 2):
        case.wait_segment(segment42, case.count(asid, ring42, size_log2, previous))
        case.doorbell(42, end % ring_dwords)
        previous = end

    # queue 7: a doorbell before the enable is dropped, so only the second one fetches
    ring7 = code + 0xA000
    words7 = case.mixed(20)
    case.place_ring(asid, ring7, 4, words7)
    case.host(rm.base_word(7, ring7))
    case.doorbell(7, len(words7))
    segment7 = case.enable(7, ring7, 4, asid)
    case.wait_cycles(300)
    case.doorbell(7, len(words7))

    # queue 43: a ring and a buffer that cross a 4 MB boundary inside a run, where the line address carries
    # into the upper bits of the base
    high_ib = code + 0x7FFF80
    high_ib_words = case.mixed(30)
    case.place_buffer(asid, high_ib, high_ib_words)
    ring43 = code + 0x3FFE00
    words43 = case.mixed(12) + case.call(high_ib, len(high_ib_words), 4) + case.mixed(40)
    case.place_ring(asid, ring43, 5, words43)
    case.enable(43, ring43, 5, asid)
    case.doorbell(43, len(words43))
    return case


def spaces():
    case = cb.Case("asid", 104)
    case.back_pressure()
    case.cover(2)
    case.setup.update(cycle_limit=8000)
    rng = case.rng
    shared = 0x2B0000400000
    buffer = 0x2B0000800000

    # one ring address in three spaces, each with its own content and its own indirect buffer
    rings = {}
    for asid in (1, 2, 3):
        ib_words = case.mixed(15)
        case.place_buffer(asid, buffer, ib_words, noread=2 if asid == 3 else 0)
        words = case.mixed(8) + case.call(buffer, len(ib_words), 4) + case.mixed(30)
        case.place_ring(asid, shared, 4, words, noread=1 if asid == 3 else 0)
        rings[asid] = len(words)

    first = case.enable(10, shared, 4, 1)
    second = case.enable(11, shared, 4, 2)
    case.doorbell(10, rings[1])
    case.doorbell(11, rings[2])
    case.wait_segment(first, case.count(1, shared, 4, rings[1]))
    case.wait_segment(second, case.count(2, shared, 4, rings[2]))

    # reconfigure: queue 10 to space 3, queue 11 to space 1, same ring address
    case.host(rm.control(10, 1, 3, 4))
    case.enables += 1
    case.host(rm.control(11, 1, 1, 4))
    case.enables += 1
    case.doorbell(10, rings[3])
    case.doorbell(11, rings[1])

    # words that must be dropped: unknown opcodes, and a doorbell to a disabled queue
    for opcode in (0, 4, 7, 15):
        case.host((opcode << 60) | (10 << 48) | rng.getrandbits(48))
    case.host(rm.base_word(12, shared))
    case.doorbell(12, rings[2])
    case.wait_cycles(200)
    case.host(rm.control(12, 1, 2, 4))
    case.enables += 1
    case.wait_cycles(200)
    case.doorbell(12, rings[2])
    return case


def faults():
    case = cb.Case("faults", 105)
    case.cover(3, 4)
    case.cover_model(1, 2)
    case.setup.update(fabric_latency_max=140, fabric_latency_spread=110,
                      iommu_rsp_latency_min=3, iommu_rsp_latency_max=12,
                      complete_delay_min=5, complete_delay_max=20,
                      ar_ready_pct=70, ar_ready_burst=8,
                      disp_ready_pct=80, disp_ready_burst=4, r_interleave=1,
                      cycle_limit=15000)
    rng = case.rng

    def page_crossing_ring(asid, base, size_log2, boundary_dword, extra=None):
        words = case.exactly(boundary_dword - 3)
        words += case.packet(7)
        if extra is not None:
            words = extra(words)
        words += case.mixed(int((16 << size_log2) * 0.8 - len(words)) // 5)
        return words

    # queue 20: a fault on the second page while the first page's lines are in flight,
    # with a packet across the page boundary
    base20 = 0x44100000F000
    words20 = page_crossing_ring(20, base20, 7, 1024)
    case.map_page(20, base20 >> 16)
    case.map_page(20, (base20 >> 16) + 1, faults=1)
    case.place_ring(20, base20, 7, words20)

    # queue 21: a call in the lines before the faulting page, so the fault record becomes void;
    # the page faults once more after the return
    base21 = 0x44200000F000
    ib21 = 0x442000400000
    ib21_words = case.mixed(30)
    case.place_buffer(21, ib21, ib21_words)
    words21 = case.exactly(960) + case.call(ib21, len(ib21_words), 5)
    words21 += case.exactly(1024 - len(words21) - 2) + case.packet(6) + case.mixed(60)
    case.map_page(21, base21 >> 16)
    case.map_page(21, (base21 >> 16) + 1, faults=2)
    case.place_ring(21, base21, 7, words21)

    # queue 22: faults inside indirect buffers at both levels
    ib22a = 0x44300000FC00
    ib22b = 0x44300020FE00
    ib22b_words = case.exactly(150) + case.mixed(20)
    case.map_page(22, ib22b >> 16)
    case.map_page(22, (ib22b >> 16) + 1, faults=1)
    case.place_buffer(22, ib22b, ib22b_words)
    ib22a_words = case.exactly(180) + case.call(ib22b, len(ib22b_words), 4) + case.mixed(40)
    case.map_page(22, ib22a >> 16)
    case.map_page(22, (ib22a >> 16) + 1, faults=1)
    case.place_buffer(22, ib22a, ib22a_words)
    base22 = 0x443000800000
    words22 = case.mixed(20) + case.call(ib22a, len(ib22a_words), 8) + case.mixed(20)
    case.place_ring(22, base22, 6, words22)

    # queue 23: a plain miss in the middle of a run, with a packet across the page boundary
    base23 = 0x44400000FE00
    words23 = page_crossing_ring(23, base23, 6, 128)
    case.place_ring(23, base23, 6, words23)

    # queues 24 to 27 stream at the same time
    others = []
    for queue in range(24, 28):
        base = 0x445000000000 + (queue - 24) * 0x2000
        words = case.mixed(380)
        case.place_ring(24, base, 7, words)
        others.append((queue, base, words))

    segments = []
    for queue, base, words in others:
        segments.append((case.enable(queue, base, 7, 24), 24, base, 7, words))
        case.doorbell(queue, len(words) // 2)
    segments.append((case.enable(20, base20, 7, 20), 20, base20, 7, words20))
    segments.append((case.enable(21, base21, 7, 21), 21, base21, 7, words21))
    segments.append((case.enable(22, base22, 6, 22), 22, base22, 6, words22))
    segments.append((case.enable(23, base23, 6, 23), 23, base23, 6, words23))
    case.doorbell(20, len(words20))
    case.doorbell(21, len(words21))
    case.doorbell(22, len(words22))
    case.doorbell(23, len(words23))
    for queue, base, words in others:
        case.doorbell(queue, len(words))
    for segment, asid, base, size_log2, words in segments:
        case.wait_segment(segment, case.count(asid, base, size_log2, len(words)))

    # queues 28 to 30 cross a page boundary one after another and miss on the new page, whose answers come late,
    # so the entries of their last old-page lines are kept at once, one in each of the three keep registers
    asid = 40
    crossers = []
    for index, (queue, delay) in enumerate(((28, 700), (29, 600), (30, 500))):
        page = 0x46140 + 8 * index
        base = (page << 16) - 4 * 64
        words = case.exactly(6 * 16)
        case.map_page(asid, page - 1)
        case.map_page(asid, page, delay=delay)
        case.place_ring(asid, base, 3, words)
        crossers.append((queue, page - 1, base, words))
    kept = []
    for queue, old_page, base, words in crossers:
        kept.append((case.enable(queue, base, 3, asid), old_page, base, words))
        case.doorbell(queue, len(words))
        case.wait_cycles(80)
    for segment, old_page, base, words in kept:
        case.wait_segment(segment, case.count(asid, base, 3, len(words)))

    # each keep ends when its queue issues a line on the new page; four installs in the old page's set then
    # replace every way, so a queue that reads the old page afterwards must miss
    for probe, (segment, old_page, base, words) in zip((35, 36, 37), kept):
        for index, queue in enumerate((31, 32, 33, 34)):
            vpage = old_page + 128 * (index + 1)
            ring = vpage << 16
            ring_words = case.exactly(8)
            case.place_ring(asid, ring, 0, ring_words)
            filler = case.enable(queue, ring, 0, asid)
            case.doorbell(queue, len(ring_words))
            case.wait_segment(filler, case.count(asid, ring, 0, len(ring_words)))
        ring = (old_page << 16) + 0x8000
        ring_words = case.exactly(8)
        case.place_ring(asid, ring, 0, ring_words)
        case.expect_miss(asid, old_page, 400)
        reader = case.enable(probe, ring, 0, asid)
        case.doorbell(probe, len(ring_words))
        case.wait_segment(reader, case.count(asid, ring, 0, len(ring_words)))
    return case


def records():
    case = cb.Case("records", 106)
    case.cover(5, 6)
    case.cover_model(1, 2)
    case.setup.update(iommu_rsp_latency_min=2, iommu_rsp_latency_max=20,
                      complete_delay_min=10, complete_delay_max=40,
                      fabric_latency_max=60, fabric_latency_spread=50,
                      cycle_limit=15000)

    # eight queues stream from pages translated before the faults start
    streams = []
    for queue in range(8):
        base = 0x551000000000 + queue * 0x1000
        words = case.mixed(200)
        case.place_ring(30, base, 6, words)
        streams.append((queue, base, words, case.enable(queue, base, 6, 30)))
    for queue, base, words, segment in streams:
        case.doorbell(queue, len(words) // 8)
    for queue, base, words, segment in streams:
        case.wait_segment(segment, 1)

    # twenty queues fault on their first page, all in one translation set; half fault twice
    case.hold_complete(True)
    faulting = []
    for index in range(20):
        queue = 32 + index
        vpage = 0x5520000 + index * 128
        base = vpage << 16
        case.map_page(31, vpage, faults=1 + index % 2)
        words = case.mixed(40)
        case.place_ring(31, base, 4, words)
        faulting.append((queue, base, words, case.enable(queue, base, 4, 31)))
        case.doorbell(queue, len(words))
    case.wait_faults(16)

    # every record is taken now; hits must go on
    for queue, base, words, segment in streams:
        case.doorbell(queue, len(words))
    for queue, base, words, segment in streams:
        case.wait_segment(segment, case.count(30, base, 6, len(words)))

    # every other queue faults too and finds no record, and none of them may miss again before a COMPLETE
    late = [queue for queue in range(64) if not 32 <= queue < 52]
    waiting = []
    for index, queue in enumerate(late):
        vpage = 0x5530000 + index * 128
        base = vpage << 16
        case.map_page(31, vpage, faults=1)
        words = case.mixed(10)
        case.place_ring(31, base, 4, words)
        waiting.append((case.enable(queue, base, 4, 31), base, words))
        case.doorbell(queue, len(words))
    case.wait_faults(20 + len(late))
    case.wait_cycles(300)
    case.hold_complete(False)
    for segment, base, words in waiting + [(segment, base, words) for queue, base, words, segment in faulting]:
        case.wait_segment(segment, case.count(31, base, 4, len(words)))

    # sixteen of them take every record again, and then queues 32 to 51 wait in their turn
    case.hold_complete(True)
    for index, queue in enumerate(late[:16]):
        vpage = 0x5540000 + index * 128
        base = vpage << 16
        case.map_page(31, vpage, faults=1)
        words = case.mixed(10)
        case.place_ring(31, base, 4, words)
        case.enable(queue, base, 4, 31)
        case.doorbell(queue, len(words))
    case.wait_pages(30 + len(late) + 16)
    for index, queue in enumerate(range(32, 52)):
        vpage = 0x5550000 + index * 128
        base = vpage << 16
        case.map_page(31, vpage, faults=1)
        words = case.mixed(10)
        case.place_ring(31, base, 4, words)
        case.enable(queue, base, 4, 31)
        case.doorbell(queue, len(words))
    case.wait_cycles(400)
    case.hold_complete(False)
    return case


def disable():
    case = cb.Case("disable", 107)
    case.back_pressure()
    case.cover(7)
    case.cover_model(3, 5, 6)
    case.setup.update(complete_delay_min=20, complete_delay_max=80, cycle_limit=20000)
    rng = case.rng

    # queue 50: faults on its first line; disabled, given another ring and enabled before the completion
    old50 = 0x661000000000
    case.map_page(40, old50 >> 16, faults=1)
    words = case.mixed(30)
    case.place_ring(40, old50, 4, words)
    new50 = 0x661100000000
    new_words = case.mixed(50)
    case.place_ring(41, new50, 5, new_words)
    case.hold_complete(True)
    case.enable(50, old50, 4, 40)
    case.doorbell(50, len(words))
    case.wait_faults(1)
    case.disable(50)
    segment = case.enable(50, new50, 5, 41)
    case.doorbell(50, len(new_words))
    case.wait_segment(segment, case.count(41, new50, 5, len(new_words)))
    case.hold_complete(False)

    # queue 51: faults in mid-ring with lines in flight; reconfigured by a base write while enabled,
    # onto a ring whose page faults as well
    old51 = 0x66200000F800
    case.map_page(42, old51 >> 16)
    case.map_page(42, (old51 >> 16) + 1, faults=1)
    words51 = case.mixed(200)
    case.place_ring(42, old51, 6, words51)
    new51 = 0x662100000000
    case.map_page(42, new51 >> 16, faults=1)
    new51_words = case.mixed(40)
    case.place_ring(42, new51, 4, new51_words)
    case.hold_complete(True)
    case.enable(51, old51, 6, 42)
    case.doorbell(51, len(words51))
    case.wait_faults(2)
    segment = case.enable(51, new51, 4, 42)
    case.doorbell(51, len(new51_words))
    case.wait_faults(3)
    case.hold_complete(False)
    case.wait_segment(segment, case.count(42, new51, 4, len(new51_words)))

    # queue 52: disabled in mid-stream, then enabled on another ring
    ring52 = 0x663000000000
    words52 = case.mixed(600)
    case.place_ring(43, ring52, 8, words52)
    segment = case.enable(52, ring52, 8, 43)
    case.doorbell(52, len(words52))
    case.wait_segment(segment, 40)
    case.disable(52)
    ring52b = 0x663000010000
    words52b = case.mixed(60)
    case.place_ring(43, ring52b, 5, words52b)
    case.enable(52, ring52b, 5, 43)
    case.doorbell(52, len(words52b))

    # queue 53: enabled again while busy, into another space at the same address
    ring53 = 0x664000000000
    words53 = case.mixed(600)
    case.place_ring(44, ring53, 8, words53)
    words53b = case.mixed(80)
    case.place_ring(45, ring53, 8, words53b)
    segment = case.enable(53, ring53, 8, 44)
    case.doorbell(53, len(words53))
    case.wait_segment(segment, 30)
    case.host(rm.control(53, 1, 45, 8))
    case.enables += 1
    case.doorbell(53, len(words53b))

    # queue 54: disabled while inside an indirect buffer
    ib54 = 0x665000100000
    ib54_words = case.mixed(400)
    case.place_buffer(46, ib54, ib54_words)
    ring54 = 0x665000000000
    words54 = case.mixed(5) + case.call(ib54, len(ib54_words), 4) + case.mixed(5)
    case.place_ring(46, ring54, 4, words54)
    segment = case.enable(54, ring54, 4, 46)
    case.doorbell(54, len(words54))
    case.wait_segment(segment, 30)
    case.disable(54)
    ring54b = 0x665000200000
    words54b = case.mixed(30)
    case.place_ring(46, ring54b, 4, words54b)
    case.enable(54, ring54b, 4, 46)
    case.doorbell(54, len(words54b))

    # queue 55: sixteen disables while its first miss is unanswered bring its epoch round to the miss's value;
    # the late fault must not suspend the queue, whose new ring has to stream before any completion
    ring55 = 0x666000000000
    case.map_page(47, ring55 >> 16, faults=1, delay=900)
    words55 = case.mixed(40)
    case.place_ring(47, ring55, 4, words55)
    ring55b = 0x666100000000
    words55b = case.mixed(40)
    case.place_ring(47, ring55b, 4, words55b)
    case.hold_complete(True)
    case.enable(55, ring55, 4, 47)
    case.doorbell(55, len(words55))
    case.wait_cycles(150)
    for _ in range(15):
        case.disable(55)
        case.host(rm.control(55, 1, 47, 4))
        case.enables += 1
    case.disable(55)
    segment = case.enable(55, ring55b, 4, 47)
    case.doorbell(55, len(words55b))
    case.wait_segment(segment, case.count(47, ring55b, 4, len(words55b)))
    case.hold_complete(False)

    # queue 56: the same wrap reached through a call parsed from the lines before the missing page (the miss holds
    # the buffer's own fetches back), then fifteen disables
    ring56 = 0x66700000FC00
    ib56 = 0x667000200000
    ib56_words = case.mixed(12)
    case.place_buffer(48, ib56, ib56_words)
    words56 = case.exactly(120) + case.call(ib56, len(ib56_words), 4)
    words56 += case.exactly(256 - len(words56)) + case.mixed(30)
    case.map_page(48, ring56 >> 16)
    case.map_page(48, (ring56 >> 16) + 1, faults=1, delay=1200)
    case.place_ring(48, ring56, 5, words56)
    ring56b = 0x667100000000
    words56b = case.mixed(40)
    case.place_ring(48, ring56b, 4, words56b)
    case.hold_complete(True)
    segment = case.enable(56, ring56, 5, 48)
    case.doorbell(56, len(words56))
    case.wait_segment(segment, case.count(48, ring56, 5, 120))
    case.wait_cycles(60)
    for _ in range(14):
        case.disable(56)
        case.host(rm.control(56, 1, 48, 5))
        case.enables += 1
    case.disable(56)
    segment = case.enable(56, ring56b, 4, 48)
    case.doorbell(56, len(words56b))
    case.wait_segment(segment, case.count(48, ring56b, 4, len(words56b)))
    case.hold_complete(False)

    # queue 57: one ring address in eight spaces, each ring calling a short buffer every few packets; the queue is
    # enabled into the next space while it fetches, so enables meet runs in flight and disables meet jumps and returns
    ring57 = 0x668000000000
    ib57 = 0x668000100000
    lengths = []
    for asid in range(49, 57):
        ib_words = case.mixed(3)
        case.place_buffer(asid, ib57, ib_words)
        words = []
        while len(words) < 240:
            words += case.mixed(rng.randint(1, 3)) + case.call(ib57, len(ib_words), 4)
        case.place_ring(asid, ring57, 6, words)
        lengths.append(len(words))
    segment = case.enable(57, ring57, 6, 49)
    case.doorbell(57, lengths[0])
    for index in range(1, 8):
        case.wait_segment(segment, 3 + 2 * index)
        case.host(rm.control(57, 1, 49 + index, 6))
        segment = case.enables
        case.enables += 1
        case.doorbell(57, lengths[index])

    # queue 61: granted while queue 60 fills the reorder buffer behind a stopped dispatcher, so its run of hits
    # waits for allocation; eight enables meanwhile bring its epoch round to the run's value, and the last one moves it to
    # another space at the same address. Each enable must wait for that run.
    ring60 = 0x669000000000
    words60 = case.mixed(700)
    case.place_ring(57, ring60, 9, words60)
    ring61 = 0x66A000000000
    words61 = case.mixed(30)
    case.place_ring(58, ring61, 4, words61)
    words61b = case.mixed(40)
    case.place_ring(59, ring61, 4, words61b)
    half61 = 0
    while half61 < len(words61) // 2:
        half61 += (words61[half61] & 7) + 1
    segment = case.enable(61, ring61, 4, 58)
    case.doorbell(61, half61)
    case.wait_segment(segment, case.count(58, ring61, 4, half61))
    segment = case.enable(60, ring60, 9, 57)
    case.doorbell(60, len(words60))
    case.wait_segment(segment, 20)
    case.hold_dispatch(700)
    case.wait_cycles(300)
    case.doorbell(61, len(words61))
    case.wait_cycles(40)
    for index in range(8):
        case.host(rm.control(61, 1, 58 if index < 7 else 59, 4))
        segment = case.enables
        case.enables += 1
    case.doorbell(61, len(words61b))
    case.wait_segment(segment, case.count(59, ring61, 4, len(words61b)))
    return case


def invalidation():
    case = cb.Case("inval", 108)
    case.cover_model(4)
    case.setup.update(fabric_latency_max=120, fabric_latency_spread=100, r_interleave=1,
                      iommu_rsp_valid_pct=70, cycle_limit=60000)
    rng = case.rng

    # queues 0 to 5 stream over three pages each in two spaces, one of them through a buffer
    rings = []
    for queue in range(6):
        asid = 50 + queue % 2
        base = 0x77100000E000 + queue * 0x30000
        words = case.mixed(700)
        case.place_ring(asid, base, 10, words)
        rings.append((queue, asid, base, words))
    ib = 0x77200000E000
    ib_words = case.mixed(1000)
    case.place_buffer(52, ib, ib_words)
    ring6 = 0x772100000000
    words6 = case.mixed(4) + case.call(ib, len(ib_words), 4) + case.mixed(4)
    case.place_ring(52, ring6, 2, words6)

    segments = []
    for queue, asid, base, words in rings:
        segments.append(case.enable(queue, base, 10, asid))
        case.doorbell(queue, len(words))
    segment6 = case.enable(6, ring6, 2, 52)
    case.doorbell(6, len(words6))

    # remap pages in use, keep one, invalidate an unused page, and send two back to back
    fresh = 0xB70000
    case.wait_segment(segments[0], 60)
    case.inval(3, 50, (rings[0][2] >> 16) + 1, fresh)
    case.wait_inv_done(1)
    case.inval(4, 52, (ib >> 16) + 1, fresh + 1)
    case.inval(5, 51, (rings[1][2] >> 16) + 1, rm.KEEP_MAPPING)
    case.wait_segment(segments[2], 300)
    case.inval(6, 50, (rings[2][2] >> 16) + 1, fresh + 2)
    case.inval(7, 50, 0x123456, rm.KEEP_MAPPING)
    case.inval(8, 51, (rings[3][2] >> 16), fresh + 3)
    case.wait_inv_done(6)
    case.inval(3, 50, (rings[0][2] >> 16) + 1, fresh + 4)

    # queue 7 streams round a ring of 8-line blocks, each a packet and no-ops, and an unused page is invalidated
    # once an eighth of the ring; reads now take longer than the table's loop, so nearly every entry is in flight,
    # and the fabric returns one of them after all the others at each invalidation, taking the IDs in turn, so an
    # entry that misses its mark lets INV_DONE out early
    case.wait_inv_done(7)
    queue, asid, size_log2 = 7, 53, 10
    base = 0x773000000000
    ring_dwords = 16 << size_log2
    block = case.packet(8)
    for _ in range(15):
        block += case.nop(8)
    words = block * (ring_dwords // len(block))
    case.place_ring(asid, base, size_log2, words[:-8])
    case.write(asid, base + 4 * (ring_dwords - 8), words[-8:])
    eighth = ring_dwords // 8
    eighth_packets = eighth // len(block)
    case.fabric_latency(150, 250)
    segment = case.enable(queue, base, size_log2, asid)
    case.hold_inval_reads(True)
    case.doorbell(queue, 6 * eighth)
    for step in range(1, INVAL_SWEEP_STEPS + 1):
        case.wait_segment(segment, (step - 1) * eighth_packets + 2)
        case.inval(step % 16, 50, 0x123456)
        case.wait_inv_done(7 + step)
        case.wait_segment(segment, step * eighth_packets)
        case.doorbell(queue, ((step + 6) * eighth) % ring_dwords)
    case.hold_inval_reads(False)
    return case


def reset_core():
    case = cb.Case("reset_core", 109)
    case.back_pressure()
    case.cover(8)
    case.setup.update(cycle_limit=15000)

    def traffic(tag):
        segments = []
        for queue in range(4):
            asid = 60 + queue
            base = 0x881000000000 + tag * 0x100000 + queue * 0x4000
            ib = base + 0x2800
            ib_words = case.mixed(60)
            case.place_buffer(asid, ib, ib_words)
            words = case.mixed(40) + case.call(ib, len(ib_words), 4) + case.mixed(200)
            case.place_ring(asid, base, 7, words)
            segments.append((queue, asid, base, words, case.enable(queue, base, 7, asid)))
            case.doorbell(queue, len(words))
        return segments

    # a faulting queue holds its record across the reset
    fault_ring = 0x882000000000
    case.map_page(59, fault_ring >> 16, faults=1)
    fault_words = case.mixed(30)
    case.place_ring(59, fault_ring, 4, fault_words)
    case.hold_complete(True)
    case.enable(9, fault_ring, 4, 59)
    case.doorbell(9, len(fault_words))
    first = traffic(0)
    case.wait_faults(1)
    case.wait_segment(first[0][4], 50)

    # reset with a base word on the host link through it and an invalidation in the first cycle after
    second_base = 0x881000000000 + 0x100000
    case.reset_core(30, rm.base_word(0, second_base))
    case.inval(2, 60, second_base >> 16)
    case.wait_inv_done(1)
    case.hold_complete(False)
    case.host(rm.control(0, 1, 60, 7))
    case.enables += 1
    ib0 = second_base + 0x2800
    ib0_words = case.mixed(60)
    case.place_buffer(60, ib0, ib0_words)
    words0 = case.mixed(40) + case.call(ib0, len(ib0_words), 4) + case.mixed(150)
    case.place_ring(60, second_base, 7, words0)
    case.doorbell(0, len(words0))
    second = traffic(2)[1:]
    case.wait_segment(second[0][4], 50)

    # a second reset while queue 1 is inside its buffer, then the rest of the run
    case.reset_core(25)
    third = traffic(3)
    return case


def reset_host():
    case = cb.Case("reset_host", 110)
    case.back_pressure()
    case.cover(8)
    case.setup.update(cycle_limit=100000)
    rng = case.rng

    rings = []
    for queue in range(6):
        base = 0x991000000000 + queue * 0x8000
        words = []
        steps = []
        for _ in range(12):
            words += case.mixed(20)
            steps.append(len(words))
        case.place_ring(17, base, 9, words)
        rings.append((queue, base, words, steps, case.enable(queue, base, 9, 17)))

    # doorbells in steps on every queue, the host side reset in the middle of them
    for step in range(12):
        for queue, base, words, steps, segment in rings:
            case.doorbell(queue, steps[step])
        if step == 5:
            case.reset_host(20, rm.doorbell(0, rings[0][3][step]))
        if step == 9:
            case.wait_segment(rings[2][4], case.count(17, rings[2][1], 9, rings[2][3][7]))
            case.reset_host(15)
            for queue, base, words, steps, segment in rings:
                case.doorbell(queue, steps[step])
    for queue, base, words, steps, segment in rings:
        case.wait_segment(segment, case.count(17, base, 9, steps[-1]))
    every_queue(case)
    return case


def every_queue(case):
    """Doorbell timing on all 64 queues, a word backlog behind held enables, and words left in the FIFO at a
    host reset."""
    rng = case.rng
    asid = 19
    region = 0x992000000000
    buffers = []
    for index in range(4):
        address = region + 0x20000 + index * 0x200
        words = case.mixed(rng.randint(2, 5))
        case.place_buffer(asid, address, words)
        buffers.append((address, len(words)))

    # each ring is a row of chunks that end in a call, so every queue redirects in every step
    rings = {}
    for queue in range(64):
        base = region + queue * 0x400
        words = []
        steps = [0]
        while len(words) < 180:
            target, size = rng.choice(buffers)
            words += case.mixed(rng.randint(1, 3)) + case.call(target, size, rng.randint(4, 6))
            steps.append(len(words))
        case.place_ring(asid, base, 4, words)
        rings[queue] = [base, steps, 0, case.enable(queue, base, 4, asid)]

    def ring(queue, step):
        base, steps, _, segment = rings[queue]
        rings[queue][2] = step
        case.doorbell(queue, steps[step])

    def settle(queues):
        for queue in queues:
            base, steps, step, segment = rings[queue]
            case.wait_segment(segment, case.count(asid, base, 4, steps[step]))

    # a second doorbell lands while the run of the first is in flight; it must not be lost when that run ends.
    # A word of an unknown opcode follows the last one and must change nothing.
    for queue in range(64):
        for probe, gap in enumerate((1, 3, 5)):
            ring(queue, 2 * probe + 1)
            case.idle(gap + queue % 3)
            ring(queue, 2 * probe + 2)
        case.host((rng.choice((0, 5, 8, 14)) << 60) | (queue << 48) | rng.getrandbits(48))
        settle([queue])

    # doorbells of seven queues queued behind an enable held until the dispatcher drains the busy queue, so they
    # are applied in consecutive cycles
    long_base = region + 0x40000
    long_words = case.mixed(150, nops=False)
    case.place_ring(asid, long_base, 7, long_words)
    order = list(range(1, 64)) + [0]
    for first in range(0, 64, 7):
        group = order[first:first + 7]
        busy = 1 if 0 in group else 0
        if busy == 1:
            rings[0][3] = case.enable(0, rings[0][0], 4, asid)
        segment = case.enable(busy, long_base, 7, asid)
        case.doorbell(busy, len(long_words))
        case.wait_segment(segment, 10)
        case.hold_dispatch(150)
        case.host(rm.control(busy, 1, asid, 7))
        case.enables += 1
        for queue in group:
            ring(queue, 7)
        case.host((9 << 60) | (busy << 48) | rng.getrandbits(48))
        settle(group)

    # two queues that differ in bit 0 only, both calling a buffer every few packets, so the context pipeline sees
    # the redirect of one next to a run of the other
    pair_rings = []
    for queue in (36, 37):
        base = region + 0x60000 + (queue - 36) * 0x10000
        words = []
        while len(words) < 1200:
            target, size = rng.choice(buffers)
            words += case.mixed(rng.randint(1, 2), nops=False) + case.call(target, size, 4)
        case.place_ring(asid, base, 7, words)
        pair_rings.append((queue, base, words, case.enable(queue, base, 7, asid)))
    for queue, base, words, segment in pair_rings:
        case.doorbell(queue, len(words))
    for queue, base, words, segment in pair_rings:
        case.wait_segment(segment, case.count(asid, base, 7, len(words)))

    # host resets with an enable and a doorbell as the last words of the FIFO; both are applied once only
    queue = 2
    base, steps, _, _ = rings[queue]
    for wait in (0, 1):
        rings[queue][3] = case.enable(queue, base, 4, asid)
        ring(queue, 3)
        settle([queue])
        case.reset_host(12 + wait)
        ring(queue, 4 + wait)
        settle([queue])


def random_traffic():
    case = cb.Case("random", 111)
    case.back_pressure()
    case.setup.update(r_error_pct=5, fabric_latency_max=90, fabric_latency_spread=85,
                      complete_delay_min=10, complete_delay_max=150, cycle_limit=40000)
    rng = case.rng

    # buffers first, so that a remapped page is copied whole
    spaces = (33, 34, 35)
    level2 = {}
    level1 = {}
    for asid in spaces:
        region = 0x0AB000000000 + (asid << 24)
        level2[asid] = []
        for index in range(3):
            address = region + 0x40000 + index * 0x4C0
            words = case.mixed(rng.randint(1, 12))
            case.place_buffer(asid, address, words, faults=rng.choice((0, 0, 1)))
            level2[asid].append((address, len(words)))
        level1[asid] = []
        for index in range(4):
            address = region + 0x5F000 + index * 0x1140
            words = []
            for _ in range(rng.randint(2, 8)):
                words += case.mixed(rng.randint(1, 10))
                if rng.random() < 0.6:
                    target, size = rng.choice(level2[asid])
                    words += case.call(target, size, rng.randint(4, 8))
            case.place_buffer(asid, address, words, faults=rng.choice((0, 0, 1)))
            level1[asid].append((address, len(words)))

    def ring_words(asid, size_log2):
        words = []
        limit = (16 << size_log2) * 3 // 4
        while True:
            part = case.mixed(rng.randint(1, 4))
            if rng.random() < 0.15:
                target, size = rng.choice(level1[asid])
                part += case.call(target, size, rng.randint(4, 8))
            if len(words) + len(part) > limit:
                return words
            words += part

    def step_point(words, fraction):
        position = 0
        while position < len(words) * fraction:
            position += (words[position] & 7) + 1
        return position

    queues = rng.sample(range(64), 16)
    rings = []
    for index, queue in enumerate(queues):
        asid = spaces[index % 3]
        size_log2 = rng.randint(3, 6)
        base = 0x0AB000000000 + (asid << 24) + 0x100000 + index * 0x10000 + rng.randint(0, 63) * 0x400
        words = ring_words(asid, size_log2)
        case.place_ring(asid, base, size_log2, words, faults=rng.choice((0, 0, 0, 1, 2)))
        spare = base + 0x800000
        spare_words = ring_words(asid, size_log2)
        case.place_ring(asid, spare, size_log2, spare_words)
        rings.append([queue, asid, size_log2, base, words, spare, spare_words, False])

    # doorbells in steps on every queue, with invalidations and a few reconfigurations between them
    segments = {}
    for queue, asid, size_log2, base, words, spare, spare_words, moved in rings:
        segments[queue] = case.enable(queue, base, size_log2, asid)
    pages = sorted(key for key in case.memory.pages)
    tag = 0
    for step in range(1, 5):
        for queue, asid, size_log2, base, words, spare, spare_words, moved in rng.sample(rings, len(rings)):
            if not moved:
                case.doorbell(queue, step_point(words, step / 4))
            if rng.random() < 0.2:
                case.idle(rng.randint(1, 40))
        for _ in range(2):
            asid, vpage = rng.choice(pages)
            fresh = case.next_ppage
            case.next_ppage += 1
            case.inval(tag, asid, vpage, fresh if rng.random() < 0.7 else rm.KEEP_MAPPING)
            tag = (tag + 1) % 16
        if step == 2:
            for entry in rng.sample(rings, 3):
                queue, asid, size_log2, base, words, spare, spare_words, moved = entry
                case.wait_segment(segments[queue], 1)
                segments[queue] = case.enable(queue, spare, size_log2, asid)
                case.doorbell(queue, len(spare_words))
                entry[7] = True
        case.wait_inv_done(tag if step < 4 else 8)
    return case


def split_fault():
    case = cb.Case("split_fault", 112)
    case.setup.update(fabric_latency_max=60, fabric_latency_spread=40, r_interleave=1,
                      iommu_rsp_latency_min=4, iommu_rsp_latency_max=12,
                      complete_delay_min=20, complete_delay_max=60, cycle_limit=12000)

    # queues 8 and 9: an eight-dword packet from dword 13 or 9 of the last line of a page; the next page
    # faults only after the parser has left the queue for other queues' lines
    faulting = []
    for queue, header_dword, delay in ((8, 13, 600), (9, 9, 900)):
        asid = 8
        page = 0x61000 + 4 * queue
        base = (page << 16) - 16 * 64
        words = case.exactly(15 * 16 + header_dword)
        words += case.packet(8) + case.mixed(30)
        case.map_page(asid, page - 1)
        case.map_page(asid, page, faults=1, delay=delay)
        case.place_ring(asid, base, 5, words)
        faulting.append((queue, base, words))

    # queues 10 to 13 stream on their own pages meanwhile
    streams = []
    for queue in range(10, 14):
        base = 0x610800000000 + (queue - 10) * 0x4000
        words = case.mixed(500)
        case.place_ring(10, base, 8, words)
        streams.append((queue, base, words))

    for queue, base, words in streams:
        case.enable(queue, base, 8, 10)
        case.doorbell(queue, len(words))
    for queue, base, words in faulting:
        case.enable(queue, base, 5, 8)
        case.doorbell(queue, len(words))
    return case


def ib_fault():
    case = cb.Case("ib_fault", 113)
    case.setup.update(fabric_latency_max=50, fabric_latency_spread=30,
                      iommu_rsp_latency_min=4, iommu_rsp_latency_max=12,
                      complete_delay_min=20, complete_delay_max=60, cycle_limit=12000)
    asid = 14

    # queue 14: line 10 holds a call and line 11, the first of the next page, faults 600 cycles after its miss;
    # the parser takes the jump long before, so the fault must be void and the buffer fetched without a completion
    page = 0x62100
    base = (page << 16) - 11 * 64
    ib = 0x622000000000
    ib_words = case.mixed(40)
    case.place_buffer(asid, ib, ib_words)
    words = case.exactly(10 * 16 + 2) + case.call(ib, len(ib_words), 4)
    after_call = len(words)
    words += case.mixed(40)
    case.map_page(asid, page - 1)
    case.map_page(asid, page, faults=1, delay=600)
    case.place_ring(asid, base, 6, words)

    # queue 15: reconfigured onto another ring while its first miss waits for a late fault
    old = 0x623000000000
    case.map_page(asid, old >> 16, faults=1, delay=600)
    old_words = case.mixed(30)
    case.place_ring(asid, old, 4, old_words)
    new = 0x623100000000
    new_words = case.mixed(40)
    case.place_ring(asid, new, 4, new_words)

    case.hold_complete(True)
    segment = case.enable(14, base, 6, asid)
    case.doorbell(14, len(words))
    case.enable(15, old, 4, asid)
    case.doorbell(15, len(old_words))
    case.wait_cycles(250)
    moved = case.enable(15, new, 4, asid)
    case.doorbell(15, len(new_words))
    case.wait_segment(segment, case.count(asid, base, 6, after_call))
    case.wait_segment(moved, case.count(asid, new, 4, len(new_words)))
    case.hold_complete(False)

    # queue 16: its fault takes a record, and the queue is enabled on another ring while the record's PAGE waits
    # behind a held request link, so the record is void before its PAGE leaves
    ring16 = 0x624000000000
    case.map_page(asid, ring16 >> 16, faults=1, delay=200)
    words16 = case.mixed(20)
    case.place_ring(asid, ring16, 4, words16)
    ring16b = 0x624100000000
    words16b = case.mixed(30)
    case.place_ring(asid, ring16b, 4, words16b)
    case.enable(16, ring16, 4, asid)
    case.doorbell(16, len(words16))
    case.wait_cycles(120)
    case.hold_requests(500)
    case.wait_cycles(250)
    moved16 = case.enable(16, ring16b, 4, asid)
    case.doorbell(16, len(words16b))
    case.wait_segment(moved16, case.count(asid, ring16b, 4, len(words16b)))
    return case


def line_refill():
    case = cb.Case("line_refill", 114)
    case.setup.update(fabric_latency_max=40, fabric_latency_spread=30, cycle_limit=8000)
    asid = 3
    base = 0x631000000000
    size_log2 = 3
    ring_dwords = 16 << size_log2

    # the ring holds other packets until the host writes each step after the block has read the line
    case.place_ring(asid, base, size_log2, case.exactly(ring_dwords - 1))
    stops = [8, 24, 29, 32, 37, 47, 53, 64, 70, 79, 90, 96, 101, 117]
    words = []
    for stop in stops:
        words += case.exactly(stop - len(words))
    segment = case.enable(4, base, size_log2, asid)
    previous = 0
    for stop in stops:
        case.write_later(asid, base + 4 * previous, words[previous:stop])
        case.doorbell(4, stop)
        case.wait_segment(segment, case.count(asid, base, size_log2, stop))
        case.wait_cycles(30)
        previous = stop
    return case


def shared_set():
    case = cb.Case("shared_set", 115)
    case.setup.update(fabric_latency_max=60, fabric_latency_spread=40, r_interleave=1,
                      iommu_rsp_latency_min=100, iommu_rsp_latency_max=400,
                      cycle_limit=20000, stall_limit=5000)

    # 64 queues in 64 spaces with rings at one address across a page boundary: lines 0 to 3 on page P - 1 and
    # 4 to 7 on page P, so every queue competes for the four ways of two sets, and a run cut at line 3 restarts
    # there and needs both pages
    page = 0x64380
    base = (page << 16) - 4 * 64
    size_log2 = 3
    ring_dwords = 16 << size_log2
    rings = []
    for queue in range(64):
        asid = queue
        words = case.exactly(ring_dwords - 16)
        case.place_ring(asid, base, size_log2, words)
        rings.append((queue, asid, words))

    for queue, asid, words in rings:
        case.enable(queue, base, size_log2, asid)
    for queue, asid, words in rings:
        case.doorbell(queue, len(words))
    return case


def reset_remap():
    case = cb.Case("reset_remap", 116)
    case.cover(8)
    case.setup.update(fabric_latency_max=40, fabric_latency_spread=30, cycle_limit=10000)
    asid = 20

    # queue 4 runs over two pages and queue 5 over one; after the core reset both of queue 4's pages move with no
    # invalidation, and the queue is enabled again in the same space
    base4 = 0x65100000F800
    words4 = case.mixed(120)
    case.place_ring(asid, base4, 6, words4)
    base5 = 0x652000000000
    words5 = case.mixed(120)
    case.place_ring(asid, base5, 6, words5)
    first4 = case.enable(4, base4, 6, asid)
    case.doorbell(4, len(words4))
    first5 = case.enable(5, base5, 6, asid)
    case.doorbell(5, len(words5))
    case.wait_segment(first4, case.count(asid, base4, 6, len(words4)))
    case.wait_segment(first5, case.count(asid, base5, 6, len(words5)))

    case.reset_core(20)
    case.remap(asid, base4 >> 16, 0xD51000)
    case.remap(asid, (base4 >> 16) + 1, 0xD51001)
    case.enable(4, base4, 6, asid)
    case.doorbell(4, len(words4))
    case.enable(5, base5, 6, asid)
    case.doorbell(5, len(words5))
    return case


def fault_storm():
    case = cb.Case("fault_storm", 117)
    case.setup.update(fabric_latency_max=40, fabric_latency_spread=30,
                      iommu_rsp_latency_min=4, iommu_rsp_latency_max=16,
                      complete_delay_min=20, complete_delay_max=60, cycle_limit=20000, stall_limit=3000)

    # sixteen queues fault on pages that are not paged in until the end of the test; their answers come late,
    # so all sixteen misses must be open at once, and then all sixteen records taken
    case.hold_complete(True)
    for index in range(16):
        queue = 32 + index
        base = (0x66100 + index) << 16
        case.map_page(31, base >> 16, faults=1, delay=1000)
        words = case.mixed(30)
        case.place_ring(31, base, 4, words)
        case.enable(queue, base, 4, 31)
        case.doorbell(queue, len(words))
    case.wait_misses(16, within=600)
    case.wait_faults(16)
    case.wait_pages(16, within=300)

    # queues 48 and 49 fault too and find no record free
    for index in range(16, 18):
        queue = 32 + index
        base = (0x66100 + index) << 16
        case.map_page(31, base >> 16, faults=1)
        words = case.mixed(30)
        case.place_ring(31, base, 4, words)
        case.enable(queue, base, 4, 31)
        case.doorbell(queue, len(words))

    # queue 17 needs an ordinary translation, and queues 18 to 21 stream across page boundaries
    ring17 = 0x662000000000
    words17 = case.mixed(60)
    case.place_ring(32, ring17, 5, words17)
    healthy = [(17, ring17, 5, words17)]
    for queue in range(18, 22):
        base = 0x66300000F000 + (queue - 18) * 0x100000
        words = case.mixed(400)
        case.place_ring(32, base, 8, words)
        healthy.append((queue, base, 8, words))
    segments = []
    for queue, base, size_log2, words in healthy:
        segments.append(case.enable(queue, base, size_log2, 32))
        case.doorbell(queue, len(words))
    for (queue, base, size_log2, words), segment in zip(healthy, segments):
        case.wait_segment(segment, case.count(32, base, size_log2, len(words)))

    # queue 50 faults with no record free and then leaves the wait by a call in its older lines, which the parser
    # reaches only after the fault because the dispatcher is stopped; its ring faults again after the return
    page50 = 0x66400
    base50 = (page50 << 16) - 8 * 64
    ib50 = 0x664100000000
    ib50_words = case.mixed(12)
    case.place_buffer(33, ib50, ib50_words)
    words50 = case.exactly(7 * 16 + 4) + case.call(ib50, len(ib50_words), 4)
    after_call = len(words50)
    words50 += case.mixed(20)
    case.map_page(33, page50 - 1)
    case.map_page(33, page50, faults=1)
    case.place_ring(33, base50, 5, words50)

    # queue 51 faults with no record free and is then enabled on another ring
    ring51 = 0x665000000000
    case.map_page(33, ring51 >> 16, faults=1)
    words51 = case.mixed(20)
    case.place_ring(33, ring51, 4, words51)
    ring51b = 0x665100000000
    words51b = case.mixed(30)
    case.place_ring(33, ring51b, 4, words51b)

    case.hold_dispatch(400)
    segment50 = case.enable(50, base50, 5, 33)
    case.doorbell(50, len(words50))
    case.enable(51, ring51, 4, 33)
    case.doorbell(51, len(words51))
    case.wait_faults(20)
    segment51 = case.enable(51, ring51b, 4, 33)
    case.doorbell(51, len(words51b))

    # queue 32 holds a record whose PAGE has left; it is enabled on another ring, which voids the record
    ring32 = 0x666000000000
    words32 = case.mixed(30)
    case.place_ring(33, ring32, 4, words32)
    segment32 = case.enable(32, ring32, 4, 33)
    case.doorbell(32, len(words32))

    case.wait_segment(segment50, case.count(33, base50, 5, after_call))
    case.wait_segment(segment51, case.count(33, ring51b, 4, len(words51b)))
    case.wait_segment(segment32, case.count(33, ring32, 4, len(words32)))

    # the oldest twelve page-ins complete; the thirteenth record is then the oldest and must keep its queue
    # suspended until its own COMPLETE
    case.let_completes(12)
    case.wait_cycles(400)
    case.hold_complete(False)
    return case


def restart_order():
    case = cb.Case("restart_order", 118)
    case.setup.update(fabric_latency_max=24, fabric_latency_spread=16,
                      iommu_rsp_latency_min=6, iommu_rsp_latency_max=40, cycle_limit=30000)

    # queue 40 streams a ring of eight-dword packets and is rung two lines at a time, so its runs are short and
    # each one after a run of another queue restarts on its last line
    stream_queue, stream_asid, stream_size = 40, 33, 10
    stream_base = 0x6A1000000000
    stream_dwords = 16 << stream_size
    words = []
    for _ in range(stream_dwords // 8):
        words += case.packet(8)
    case.place_ring(stream_asid, stream_base, stream_size, words[:stream_dwords - 16])
    case.write(stream_asid, stream_base + 4 * (stream_dwords - 16), words[stream_dwords - 16:])

    # queues 41 to 52 have one-page rings in sets 1 to 12, each invalidated before every doorbell of its queue,
    # so their runs start with a miss and allocate nothing; the stream queue's next run is often planned while
    # such a run is still open, and its restart line would then follow its own last line
    small_size = 4
    small_dwords = 16 << small_size
    smalls = []
    for index, queue in enumerate(range(41, 53)):
        asid = 34 + index
        base = 0x6A2000000000 + (index + 1) * 0x10000 + index * 0x400
        ring = []
        for _ in range(small_dwords // 8):
            ring += case.packet(8)
        case.place_ring(asid, base, small_size, ring[:small_dwords - 16])
        case.write(asid, base + 4 * (small_dwords - 16), ring[small_dwords - 16:])
        smalls.append((queue, asid, base))

    stream = case.enable(stream_queue, stream_base, stream_size, stream_asid)
    for queue, asid, base in smalls:
        case.enable(queue, base, small_size, asid)

    # every write pointer is at a line boundary, so no line may be read twice in a row
    stream_ptr = 0
    small_ptr = [0] * len(smalls)
    invals = 0
    for step in range(360):
        index = step % len(smalls)
        queue, asid, base = smalls[index]
        case.inval(invals % 16, asid, base >> 16)
        invals += 1
        small_ptr[index] = (small_ptr[index] + 16) % small_dwords
        case.doorbell(queue, small_ptr[index])
        for _ in range(2):
            stream_ptr += 16
            case.doorbell(stream_queue, stream_ptr)
        if invals % 8 == 0:
            case.wait_inv_done(invals - 8)
    case.wait_segment(stream, stream_ptr // 8)
    return case


def inval_hold():
    case = cb.Case("inval_hold", 119)
    case.setup.update(iommu_rsp_latency_min=4, iommu_rsp_latency_max=12, cycle_limit=6000, stall_limit=2000)
    asid = 21

    # queue 1 fills the outstanding table with 64 reads that the fabric holds for a while
    ring1 = 0x6B1000000000
    words1 = case.exactly(1024)
    case.place_ring(asid, ring1, 7, words1)
    ring2 = 0x6B2000000000
    words2 = case.exactly(12)
    case.place_ring(asid, ring2, 0, words2)
    ring3 = 0x6B3000010000
    words3 = case.exactly(12)
    case.place_ring(asid, ring3, 0, words3, delay=120)

    case.fabric_latency(260, 320)
    first = case.enable(1, ring1, 7, asid)
    case.doorbell(1, len(words1))
    case.wait_cycles(120)

    # queue 3's miss is open, its answer late
    third = case.enable(3, ring3, 0, asid)
    case.doorbell(3, len(words3))
    case.wait_misses(2)

    # queue 2's translation is installed and held, while its line waits for a free table entry
    second = case.enable(2, ring2, 0, asid)
    case.doorbell(2, len(words2))
    case.wait_misses(3)
    case.wait_cycles(20)

    # An INVAL waits on the pins through the hold, with queue 3's answer behind it. The hold ends when one of
    # queue 1's reads returns and queue 2's line is issued. The INV_DONE waits for the other reads, and queue
    # 3's translation must wait for it.
    case.inval(2, asid, 0x6B40123)
    case.wait_inv_done(1)
    case.fabric_latency(20, 60)
    case.wait_segment(first, case.count(asid, ring1, 7, len(words1)))
    case.wait_segment(second, case.count(asid, ring2, 0, len(words2)))
    case.wait_segment(third, case.count(asid, ring3, 0, len(words3)))
    return case


def inval_after_xlate():
    case = cb.Case("inval_after_xlate", 120)
    case.setup.update(iommu_rsp_latency_min=40, iommu_rsp_latency_max=40, cycle_limit=4000, stall_limit=2000)
    asid = 22

    # two queues miss together; an INVAL follows the first XLATE on the link, and the second XLATE waits
    # on the pins through the first one's install hold
    rings = []
    for queue in (4, 5):
        base = 0x6C1000000000 + (queue - 4) * 0x10000
        words = case.mixed(40)
        case.place_ring(asid, base, 4, words)
        rings.append((queue, base, words, case.enable(queue, base, 4, asid)))
    for queue, base, words, segment in rings:
        case.doorbell(queue, len(words))
    case.wait_misses(2)
    case.inval_after_xlate(3, asid, 0x6C20045)
    case.wait_inv_done(1)
    for queue, base, words, segment in rings:
        case.wait_segment(segment, case.count(asid, base, 4, len(words)))
    return case


def epoch_wrap(name, seed, call, ahead):
    """A line of queue 9 waits in the parser behind a stopped dispatcher while the host steps the queue's epoch
    sixteen times, so that it comes round to the line's value."""
    case = cb.Case(name, seed)
    case.setup.update(cycle_limit=4000, stall_limit=2000)
    asid = 23
    queue = 9
    base = 0x6D1000000000 + seed * 0x100000
    ib = base + 0x40000
    ib_words = case.mixed(4, nops=False)
    case.place_buffer(asid, ib, ib_words)
    line = []
    for _ in range(4):
        line += case.packet(2)
    if call:
        line += case.call(ib, len(ib_words), 4)
    else:
        line += case.packet(4)
    line += case.packet(3)
    case.place_ring(asid, base, 0, line)
    new_ring = base + 0x80000
    new_words = case.mixed(20, nops=False)
    case.place_ring(asid, new_ring, 4, new_words)

    # Queue 8's four eight-dword packets fill the dispatcher port and the aligner, so both beats of queue 9's
    # line wait in the decode register and the skid buffer. Without them the line's first two packets take the
    # port and the rest of the line waits in the aligner.
    case.hold_dispatch(900)
    if ahead:
        ring8 = base + 0xC0000
        words8 = []
        for _ in range(4):
            words8 += case.packet(8)
        case.place_ring(asid, ring8, 2, words8)
        segment8 = case.enable(8, ring8, 2, asid)
        case.doorbell(8, len(words8))
        case.wait_cycles(120)
    old = case.enable(queue, base, 0, asid)
    case.doorbell(queue, len(line))
    case.wait_cycles(150)

    # only the line's first half, decoded before the disable, may still leave
    case.limit(old, 4)
    for _ in range(8):
        case.disable(queue)
        segment = case.enable(queue, new_ring, 4, asid)
    case.doorbell(queue, len(new_words))
    case.wait_segment(segment, case.count(asid, new_ring, 4, len(new_words)))
    if ahead:
        case.wait_segment(segment8, case.count(asid, ring8, 2, len(words8)))
    return case


def lookup_stall():
    case = cb.Case("lookup_stall", 124)
    case.setup.update(ar_ready_pct=40, ar_ready_burst=50, disp_ready_pct=45, disp_ready_burst=70,
                      fabric_latency_max=60, fabric_latency_spread=50, r_interleave=1,
                      cycle_limit=20000, stall_limit=3000)
    asid = 24

    # four queues stream from pages of their own sets, so a lookup that waits for the fetch engine while the
    # address channel or the dispatcher is stopped must still hit
    rings = []
    for index, queue in enumerate((12, 13, 14, 15)):
        base = 0x6E1000000000 + index * 0x30000
        words = case.mixed(160)
        case.place_ring(asid, base, 6, words)
        rings.append((queue, base, words, case.enable(queue, base, 6, asid)))
    for queue, base, words, segment in rings:
        case.doorbell(queue, len(words))
    for queue, base, words, segment in rings:
        case.wait_segment(segment, case.count(asid, base, 6, len(words)))
    return case


def keep_hold():
    case = cb.Case("keep_hold", 125)
    case.setup.update(iommu_rsp_latency_min=3, iommu_rsp_latency_max=12, cycle_limit=8000)

    # three queues cross a page boundary and miss on the new page, whose answers come late, so the entries of
    # their last old-page lines are kept at once, one in each keep register
    asid = 40
    crossers = []
    for index, (queue, delay) in enumerate(((28, 1100), (29, 1000), (30, 900))):
        page = 0x46140 + 8 * index
        base = (page << 16) - 4 * 64
        words = case.exactly(6 * 16)
        case.map_page(asid, page - 1)
        case.map_page(asid, page, delay=delay)
        case.place_ring(asid, base, 3, words)
        crossers.append((queue, page - 1, base, words))
    kept = []
    for queue, old_page, base, words in crossers:
        kept.append((case.enable(queue, base, 3, asid), old_page, base, words))
        case.doorbell(queue, len(words))
        case.wait_cycles(80)
    case.wait_misses(2 * len(crossers), 400)
    for segment, old_page, base, words in kept:
        case.keep_page(asid, old_page, True)

    # four rounds of installs into every old page's set, so that each set's round-robin pointer comes back to
    # the kept way while the lines just issued sit in other ways
    queue = 32
    for round_number in range(1, 5):
        fillers = []
        for segment, old_page, base, words in kept:
            ring = (old_page + 128 * round_number) << 16
            ring_words = case.exactly(8, nops=False)
            case.place_ring(asid, ring, 0, ring_words)
            fillers.append((case.enable(queue, ring, 0, asid), ring, ring_words))
            case.doorbell(queue, len(ring_words))
            queue += 1
        for filler, ring, ring_words in fillers:
            case.wait_segment(filler, case.count(asid, ring, 0, len(ring_words)))

    # each queue restarts on its old page once its new page is in, and must find it
    for segment, old_page, base, words in kept:
        case.wait_segment(segment, case.count(asid, base, 3, len(words)))
    for segment, old_page, base, words in kept:
        case.keep_page(asid, old_page, False)
    return case


CASES = {
    "workload": workload,
    "one_queue": one_queue,
    "ib": indirect,
    "asid": spaces,
    "faults": faults,
    "records": records,
    "disable": disable,
    "inval": invalidation,
    "reset_core": reset_core,
    "reset_host": reset_host,
    "random": random_traffic,
    "split_fault": split_fault,
    "ib_fault": ib_fault,
    "line_refill": line_refill,
    "shared_set": shared_set,
    "reset_remap": reset_remap,
    "fault_storm": fault_storm,
    "restart_order": restart_order,
    "inval_hold": inval_hold,
    "inval_after_xlate": inval_after_xlate,
    "wrap_held_call": lambda: epoch_wrap("wrap_held_call", 121, call=True, ahead=True),
    "wrap_aligned_call": lambda: epoch_wrap("wrap_aligned_call", 122, call=True, ahead=False),
    "wrap_plain": lambda: epoch_wrap("wrap_plain", 123, call=False, ahead=True),
    "lookup_stall": lookup_stall,
    "keep_hold": keep_hold,
}


def generate(root):
    for name, build in CASES.items():
        case = build()
        case.write_files(os.path.join(root, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare a fresh generation with tests/cases")
    args = parser.parse_args()
    cases = os.path.join(ROOT, "tests", "cases")
    if not args.check:
        for name in CASES:
            shutil.rmtree(os.path.join(cases, name), ignore_errors=True)
        generate(cases)
        return 0

    scratch = tempfile.mkdtemp()
    try:
        generate(scratch)
        differences = []
        for name in CASES:
            fresh = os.path.join(scratch, name)
            kept = os.path.join(cases, name)
            names = sorted(set(os.listdir(fresh)) | set(os.listdir(kept) if os.path.isdir(kept) else []))
            for filename in names:
                a = os.path.join(fresh, filename)
                b = os.path.join(kept, filename)
                if not (os.path.isfile(a) and os.path.isfile(b) and filecmp.cmp(a, b, shallow=False)):
                    differences.append(os.path.join(name, filename))
        extra = sorted(set(os.listdir(cases)) - set(CASES)) if os.path.isdir(cases) else []
        differences += ["%s (not generated)" % name for name in extra]
        for difference in differences:
            print("differs: tests/cases/%s" % difference)
        print("cases %s" % ("differ" if differences else "match"))
        return 1 if differences else 0
    finally:
        shutil.rmtree(scratch)


if __name__ == "__main__":
    sys.exit(main())
