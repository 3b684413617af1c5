"""Writes the top-level testbench's cases: python3 -m model.gen_cases --out tests/cases"""

import argparse
import os

from .case import Case
from .decoder import decode_scan
from .encoder import (CHROMA_QUANT, LUMA_QUANT, encode_scan, fixed_dc_table, quantize_frame,
                      scaled_quant, standard_script)
from .frame import GREY, YUV420, YUV422, YUV444, Frame, Scan, Store
from .images import synthetic

BASE = 0x12_3400_0000


def padded_image(frame, seed, **options):
    return synthetic(frame.width, frame.height, frame.mcu_cols * frame.mcu_width,
                     frame.mcu_rows * frame.mcu_height, seed, **options)


def quant_tables(quality):
    return [scaled_quant(LUMA_QUANT, quality), scaled_quant(CHROMA_QUANT, quality)]


def run_script(case, frame, coefficients, scans, fixed=None):
    """Code and decode each scan; fixed maps a scan index to its tables."""
    fixed = fixed or {}
    for index, scan in enumerate(scans):
        packet, tables = encode_scan(frame, scan, coefficients, fixed.get(index))
        case.scan(scan, tables, packet, expect_cause=0)


def workload():
    qtables = [scaled_quant(LUMA_QUANT, 100), scaled_quant(CHROMA_QUANT, 90)]
    frame = Frame(YUV420, 128, 128, BASE)
    coefficients = quantize_frame(frame, padded_image(frame, 11, noise=48, texture=16), qtables)
    case = Case("workload", BASE, frame.store_bytes, 101)
    case.set_frame(frame, qtables)
    case.clear()
    run_script(case, frame, coefficients, standard_script(3))
    case.output()
    return case


def single_frame_case(name, frame, qtables, image, scans, seed, fixed=None):
    coefficients = quantize_frame(frame, image, qtables)
    case = Case(name, BASE, frame.store_bytes, seed)
    case.set_frame(frame, qtables)
    case.clear()
    run_script(case, frame, coefficients, scans, fixed)
    case.output()
    return case


def format_422():
    frame = Frame(YUV422, 40, 36, BASE)
    scans = [
        Scan([0], 0, 0, 0, 1, [0]),
        Scan([1, 2], 0, 0, 0, 1, [2, 3]),
    ] + standard_script(3, dc_tables=(0, 2, 3), ac_tables=(0, 2, 3))[1:]
    return single_frame_case("format_422", frame, quant_tables(80),
                             padded_image(frame, 21), scans, 102)


def format_444():
    frame = Frame(YUV444, 40, 32, BASE, qtables=(0, 1, 2))
    qtables = quant_tables(75) + [scaled_quant(CHROMA_QUANT, 95)]
    scans = standard_script(3, dc_tables=(1, 2, 3), ac_tables=(3, 2, 1))
    fixed = {0: {("dc", 1): fixed_dc_table(), ("dc", 2): fixed_dc_table(True),
                 ("dc", 3): fixed_dc_table(True)}}
    return single_frame_case("format_444", frame, qtables, padded_image(frame, 22), scans, 103,
                             fixed)


def grey():
    frame = Frame(GREY, 64, 48, BASE, qtables=(3,))
    qtables = [[1] * 64, [1] * 64, [1] * 64, scaled_quant(LUMA_QUANT, 60)]
    scans = standard_script(1, dc_tables=(2,), ac_tables=(1,))
    fixed = {0: {("dc", 2): fixed_dc_table()}}
    return single_frame_case("grey", frame, qtables, padded_image(frame, 23), scans, 104, fixed)


def padding():
    frame = Frame(YUV420, 50, 38, BASE)
    scans = standard_script(3)
    return single_frame_case("padding", frame, quant_tables(85), padded_image(frame, 24),
                             scans, 105)


def resident():
    frame = Frame(YUV420, 48, 48, BASE)
    scans = standard_script(3)
    return single_frame_case("resident", frame, quant_tables(90), padded_image(frame, 25),
                             scans, 106)


def marker_offsets(packet):
    """Byte offsets in the beat of every RSTm, and whether one follows 0xFF00."""
    offsets = set()
    after_stuffing = 0
    for position in range(len(packet) - 1):
        if packet[position] == 0xFF and 0xD0 <= packet[position + 1] <= 0xD7:
            offsets.add(position % 8)
            if position >= 2 and packet[position - 2:position] == b"\xff\x00":
                after_stuffing += 1
    return offsets, after_stuffing


def add_fill(packet, every):
    """Put a fill byte before every n-th restart marker."""
    out = bytearray()
    markers = 0
    for position, byte in enumerate(packet):
        following = packet[position + 1] if position + 1 < len(packet) else 0
        if byte == 0xFF and 0xD0 <= following <= 0xD7:
            if markers % every == 0:
                out.append(0xFF)
            markers += 1
        out.append(byte)
    return bytes(out)


def restarts():
    frame = Frame(YUV420, 64, 48, BASE)
    qtables = quant_tables(85)
    intervals = [1, 2, 1, 3, 1, 4, 1, 2, 1, 5]
    for seed in range(31, 100):
        coefficients = quantize_frame(frame, padded_image(frame, seed), qtables)
        scans = standard_script(3)
        for scan, interval in zip(scans, intervals):
            scan.restart = interval
        packets = [encode_scan(frame, scan, coefficients) for scan in scans]
        packets[-1] = (add_fill(packets[-1][0], 3), packets[-1][1])
        offsets = set()
        after_stuffing = 0
        for packet, tables in packets:
            found, stuffed = marker_offsets(packet)
            offsets |= found
            after_stuffing += stuffed
        if len(offsets) == 8 and after_stuffing >= 2:
            break
    else:
        raise ValueError("no seed places restart markers at every offset")
    case = Case("restarts", BASE, frame.store_bytes, 107)
    case.set_frame(frame, qtables)
    case.clear()
    for index, (scan, (packet, tables)) in enumerate(zip(scans, packets)):
        if index == len(scans) - 1:
            packet += b"\xff\xff\xd9"
        case.scan(scan, tables, packet, expect_cause=0)
    case.output()
    return case


def eob_positions(runs, start, blocks):
    positions = []
    index = start
    for run in runs:
        index += run
        positions.append(index)
        index += 1
    if index > blocks:
        raise ValueError("runs exceed the block count")
    return positions


def eob_runs():
    frame = Frame(GREY, 192, 128, BASE)
    qtables = [scaled_quant(LUMA_QUANT, 50)]
    coefficients = quantize_frame(frame, padded_image(frame, 26), qtables)
    blocks = [block for row in coefficients[0] for block in row]
    for block in blocks:
        for k in range(56, 64):
            block[k] = 0
    first = eob_positions([1, 2, 7, 8, 31, 33, 127, 128], 0, len(blocks))
    refine = eob_positions([128, 1, 64, 3, 16, 4, 32, 8], 2, len(blocks))
    if set(first) & set(refine):
        raise ValueError("separator blocks overlap")
    for number, index in enumerate(first):
        blocks[index][63] = [2, -3, 3, -2][number % 4]
    for number, index in enumerate(refine):
        blocks[index][63] = [1, -1][number % 2]
    scans = [
        Scan([0], 0, 0, 0, 0, [1]),
        Scan([0], 1, 55, 0, 0, ac_tables=[2]),
        Scan([0], 56, 60, 0, 1, ac_tables=[3]),
        Scan([0], 61, 63, 0, 1, ac_tables=[0]),
        Scan([0], 56, 60, 1, 0, ac_tables=[1]),
        Scan([0], 61, 63, 1, 0, ac_tables=[2]),
    ]
    case = Case("eob_runs", BASE, frame.store_bytes, 108)
    case.set_frame(frame, qtables)
    case.clear()
    classes = {"ac_first": set(), "ac_refine": set()}
    for scan in scans:
        packet, tables = encode_scan(frame, scan, coefficients)
        result = case.scan(scan, tables, packet, expect_cause=0)
        if scan.kind() in classes:
            classes[scan.kind()] |= {run.bit_length() - 1 for run in result.eob_runs}
    for kind, found in classes.items():
        if found != set(range(9)):
            raise ValueError("%s covers EOB classes %s" % (kind, sorted(found)))
    case.output()
    return case


def cut_point(frame, scan, tables, packet, store, marker):
    """First byte past the middle where cutting (or a marker) ends the data
    inside a symbol's extra bits or a refinement bit."""
    dc = [None] * 4
    ac = [None] * 4
    for (kind, index), table in tables.items():
        (dc if kind == "dc" else ac)[index] = table
    for position in range(len(packet) // 2, len(packet)):
        if packet[position - 1] == 0xFF:
            continue
        trial = Store(store.base, len(store.memory))
        trial.memory[:] = store.memory
        candidate = packet[:position] + marker
        result = decode_scan(frame, scan, dc, ac, candidate, trial)
        if result.cause == 1 and result.detail in ("extra bits", "sign bit", "correction bit"):
            return candidate
    raise ValueError("no cut point")


def errors():
    frame = Frame(YUV420, 64, 64, BASE)
    qtables = quant_tables(85)
    coefficients = quantize_frame(frame, padded_image(frame, 27, noise=24), qtables)
    case = Case("errors", BASE, frame.store_bytes, 109)
    case.set_frame(frame, qtables)
    case.clear()

    # complete first scans
    run_script(case, frame, coefficients, [
        Scan([0, 1, 2], 0, 0, 0, 1, [0, 1, 1]),
        Scan([0], 1, 63, 0, 1, ac_tables=[0]),
    ])

    # data end inside a luma refinement scan
    scan = Scan([0], 1, 63, 1, 0, ac_tables=[0])
    packet, tables = encode_scan(frame, scan, coefficients)
    case.scan(scan, tables, cut_point(frame, scan, tables, packet, case.store, b""),
              expect_cause=1)

    # marker inside a chroma first scan
    scan = Scan([1], 1, 63, 0, 1, ac_tables=[1])
    packet, tables = encode_scan(frame, scan, coefficients)
    truncated = cut_point(frame, scan, tables, packet, case.store, b"\xff\xc4")
    case.scan(scan, tables, truncated + packet[len(truncated) - 2:], expect_cause=1)

    # invalid code after ten blocks
    scan = Scan([2], 1, 63, 0, 1, ac_tables=[2])
    tables = encode_scan(frame, scan, coefficients)[1]
    packet = encode_scan(frame, scan, coefficients, tables, invalid_after=10)[0]
    case.scan(scan, tables, packet + b"\xff\xd9", expect_cause=3)

    # end of image where the third restart marker belongs
    scan = Scan([0, 1, 2], 0, 0, 1, 0, [0, 1, 1], restart=2)
    packet, tables = encode_scan(frame, scan, coefficients)
    position = packet.index(b"\xff\xd2")
    packet = packet[:position] + b"\xff\xd9" + packet[position + 2:]
    case.scan(scan, tables, packet, expect_cause=2)

    case.output()
    return case


CASES = [
    workload,
    format_422,
    format_444,
    grey,
    padding,
    resident,
    restarts,
    eob_runs,
    errors,
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    for build in CASES:
        if arguments.only and build.__name__ not in arguments.only:
            continue
        case = build()
        case.write(os.path.join(arguments.out, case.name))


if __name__ == "__main__":
    main()
