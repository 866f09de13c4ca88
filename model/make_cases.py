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


def workload():
    case = cb.Case("workload", 101)
    case.setup.update(fabric_latency_max=0, fabric_latency_spread=24, measure=cb.MEASURE_WORKLOAD,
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
    case.setup.update(fabric_latency_max=0, fabric_latency_spread=24, measure=cb.MEASURE_ONE_QUEUE,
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
    rng = case.rng
    asid = 12
    code = 0x1F0A00000000

    # level 2 buffers: one with a call that must be skipped, one cut in a packet
    deep = code + 0x30000
    deep_words = case.mixed(6) + case.call(code + 0x90000, 64, 5) + case.mixed(5)
    case.place_buffer(asid, deep, deep_words)
    cut = code + 0x31040
    cut_words = case.mixed(4, nops=False)
    cut_tail = case.packet(6)
    case.place_buffer(asid, cut, cut_words + cut_tail)
    cut_size = len(cut_words) + 3

    # level 1 buffers: a long one across a page, one ending in a call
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
    skipped_size0 = case.call(code + 0xA0000, 0, 6)
    skipped_short = case.call(code + 0xA0000, 9, 4)
    skipped_short[0] = rm.header(rm.KIND_CALL, 3, rng.getrandbits(27))
    skipped_short = skipped_short[:3]

    # queue 5: calls at both levels between mixed packets, in small doorbell steps
    ring = code + 0x4000
    words = case.mixed(10)
    steps = [len(words)]
    words += case.call(long_buffer, len(long_words), 8) + case.mixed(3)
    steps.append(len(words))
    words += skipped_size0 + skipped_short + case.mixed(5)
    words += case.call(ending, len(ending_words), 4)
    steps.append(len(words))
    words += case.mixed(12) + case.call(deep, len(deep_words), 4) + case.mixed(4)
    steps.append(len(words))
    case.place_ring(asid, ring, 7, words)
    segment = case.enable(5, ring, 7, asid)
    for step in steps:
        case.doorbell(5, step)
        case.idle(rng.randint(0, 60))

    # queue 40: small ring wrapped three times with a packet across the wrap
    small = code + 0x6000
    size_log2 = 2
    ring_dwords = 16 << size_log2
    lap = []
    while len(lap) < ring_dwords - 12:
        lap += case.packet(rng.randint(1, 8))
    lap += case.nop(ring_dwords - len(lap) - 4)
    straddle = case.packet(7)
    lap_words = straddle[4:] + lap[3:] + straddle[:4]
    case.place_ring(asid, small, size_log2, lap_words[:ring_dwords - 1])
    case.write(asid, small + 4 * (ring_dwords - 1), lap_words[ring_dwords - 1:])
    wrap_segment = case.enable(40, small, size_log2, asid)
    case.doorbell(40, 3)
    case.wait_segment(wrap_segment, 0)
    return case, segment


CASES = {
    "workload": workload,
    "one_queue": one_queue,
}


def generate(root):
    for name, build in CASES.items():
        case = build()
        if isinstance(case, tuple):
            case = case[0]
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
