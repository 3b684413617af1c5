"""Writes the top-level testbench's cases: python3 -m model.gen_cases --out tests/cases

Besides the cases that the case folder's README lists, four serve the
bench's added tests. rates holds short-block rate pairs, a short and a long
greyscale frame for each of twelve shapes, and lists them in pairs.hex;
dense_rates holds sixteen more shapes the same way.
refine_bands refines AC bands of every fetch width, one to eight beats, in
frames of 48 blocks in one row. reset_output is a 4:2:0 frame whose store
holds its coefficients from the start, with just an output pass.
"""

import argparse
import os
import random

from .case import Case
from .crafted import (BlockEobEncoder, beat_coverage, beat_coverage_blocks, coefficient, dc_sizes,
                      encode_block_eobs, interleave, runs_between, shaped_table, symbol_blocks,
                      symbol_values)
from .decoder import decode_scan
from .encoder import (CHROMA_QUANT, LUMA_QUANT, ScanEncoder, SymbolSink, encode_scan, fixed_dc_table,
                      quantize_frame, scaled_quant, scan_tables, standard_script)
from .frame import GREY, YUV420, YUV422, YUV444, Frame, Scan, Store
from .huffman import optimal_table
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


# Rate pairs: a short greyscale frame of two block rows and a long one with
# RATE_ROWS more rows between the same two, so that each scan type's long
# scan has 16 * RATE_ROWS extra blocks in the middle and is otherwise the
# short one. Both are coded with the long scan's tables.
RATE_ROWS = 8
RATE_SCANS = [
    Scan([0], 1, 63, 0, 2),
    Scan([0], 1, 63, 2, 1),
    Scan([0], 0, 0, 1, 0),
]


def rate_frames(case, luma, qtables):
    long_rows = luma[:RATE_ROWS + 2]
    short_rows = [long_rows[0], long_rows[-1]]

    # The extra blocks must carry more correction bits than a block's
    # eight fetch beats, so that the decoder and not the memory sets the rate.
    for row in long_rows[1:-1]:
        for block in row:
            if sum(1 for k in range(1, 64) if abs(block[k]) >> RATE_SCANS[1].ah) <= 8:
                raise ValueError("a middle block of the rate frames is sparse")

    frames = []
    for rows in (short_rows, long_rows):
        frame = Frame(GREY, 8 * len(rows[0]), 8 * len(rows), BASE)
        frames.append((frame, [[[list(block) for block in row] for row in rows]]))
    long_frame, long_coefficients = frames[1]
    tables = [scan_tables(long_frame, scan, long_coefficients) for scan in RATE_SCANS]

    pairs = {}
    for frame, coefficients in frames:
        case.set_frame(frame, qtables)
        case.clear()
        for scan, scan_table in zip(RATE_SCANS, tables):
            packet = encode_scan(frame, scan, coefficients, scan_table)[0]
            case.scan(scan, scan_table, packet, expect_cause=0)
            pairs.setdefault(scan.kind(), []).append(len(case.packets) - 1)
    for kind, (short, long) in pairs.items():
        case.rate_pair(kind, short, long)


def workload():
    qtables = [scaled_quant(LUMA_QUANT, 100), scaled_quant(CHROMA_QUANT, 90)]
    frame = Frame(YUV420, 128, 128, BASE)
    coefficients = quantize_frame(frame, padded_image(frame, 11, noise=48, texture=16), qtables)
    case = Case("workload", BASE, frame.store_bytes, 101)
    rate_frames(case, coefficients[0], qtables)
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


def place_bands(rng, blocks, bands, ones):
    """Write band contents (dicts of k to value) into the blocks, in order, and
    add +-1 coefficients where ones is the chance of one at an empty index."""
    for band in bands:
        for block, values in zip(blocks, band):
            for k, value in values.items():
                block[k] = value
    for block in blocks:
        for k in range(1, 64):
            if block[k] == 0 and rng.random() < ones:
                block[k] = rng.choice([1, -1])


def band_plan(rng, low, high, empties, length, coverage="first"):
    """A scan's bands: beat coverage for both parities (first, last or none),
    and every symbol with runs of empty bands between, padded with empty bands."""
    if coverage:
        coverage_bands = interleave(beat_coverage_blocks(rng, low, high, 1),
                                    beat_coverage_blocks(rng, low, high, 1), {})
    else:
        coverage_bands = []
    symbols = symbol_blocks(rng, low, high, 1)
    runs = runs_between(symbols[:len(empties)], empties) + symbols[len(empties):]
    if coverage == "first":
        plan = coverage_bands + runs
    else:
        plan = runs + [{}] * (len(runs) % 2) + coverage_bands
    if len(plan) > length:
        raise ValueError("band plan of %d blocks exceeds %d" % (len(plan), length))
    return plan + [{}] * (length - len(plan))


def symbols():
    rng = random.Random(112)
    frame = Frame(YUV420, 128, 128, BASE)
    qtables = quant_tables(90)
    coefficients = [[[[0] * 64 for _ in range(frame.stride[c])]
                     for _ in range(frame.block_rows[c])] for c in range(3)]
    ordered = [[block for row in coefficients[c] for block in row] for c in range(3)]

    # DC differences of every size, predicted per component
    for c in range(3):
        for block, value in zip(ordered[c], dc_sizes(rng, len(ordered[c]), 1)):
            block[0] = value

    # luma in two bands, each with beat coverage; Cb in two bands, Cr in one
    luma = len(ordered[0])
    chroma = len(ordered[1])
    place_bands(rng, ordered[0], [
        band_plan(rng, 1, 31, [0, 1, 3, 7, 15, 31], luma),
        band_plan(rng, 32, 63, [0, 1, 3, 63], luma, coverage="last"),
    ], 0.08)
    place_bands(rng, ordered[1], [
        band_plan(rng, 1, 31, [0, 1, 3], chroma, None),
        band_plan(rng, 32, 63, [0, 1, 3], chroma, None),
    ], 0.08)
    place_bands(rng, ordered[2], [band_plan(rng, 1, 63, [0, 1, 3, 7, 15], chroma, None)], 0.08)

    first_scans = [
        (Scan([0], 1, 31, 0, 1, ac_tables=[0]), "long_tail"),
        (Scan([1], 1, 31, 0, 1, ac_tables=[1]), "short_head"),
        (Scan([2], 1, 63, 0, 1, ac_tables=[2]), "wide_middle"),
        (Scan([0], 32, 63, 0, 1, ac_tables=[3]), "every_length"),
        (Scan([1], 32, 63, 0, 1, ac_tables=[0]), "six_bit"),
    ]
    scans = [
        Scan([0], 0, 0, 0, 1, [0]),
        Scan([1, 2], 0, 0, 0, 1, [1, 3]),
    ] + [scan for scan, shape in first_scans] + [
        Scan([0, 1, 2], 0, 0, 1, 0),
        Scan([0], 1, 31, 1, 0, ac_tables=[2]),
        Scan([0], 32, 63, 1, 0, ac_tables=[1]),
        Scan([1], 1, 63, 1, 0, ac_tables=[0]),
        Scan([2], 1, 63, 1, 0, ac_tables=[3]),
    ]
    fixed = {}
    for number, (scan, shape) in enumerate(first_scans):
        values = symbol_values(frame, scan, coefficients)
        table = shaped_table(values, shape, 120 + number)
        expected = {(run << 4) | size for run in range(16) for size in range(1, 11)} | {0xF0}
        if not expected <= set(values) or len(values) < 161:
            raise ValueError("AC table %d lacks symbols" % scan.ac_tables[0])
        if shape != "six_bit" and not (table.counts[0] and table.counts[15]):
            raise ValueError("AC table %d does not span 1 to 16 bits" % scan.ac_tables[0])
        fixed[2 + number] = {("ac", scan.ac_tables[0]): table}

    # every k first and last, alone in its beat, at both parities
    found = set()
    for scan, shape in first_scans:
        blocks = [coefficients[c][by][bx] for mcu in scan.mcus(frame)
                  for slot, c, bx, by in mcu]
        found |= beat_coverage(blocks, scan.ss, scan.se, scan.al)
    missing = {(k, role, parity) for k in range(1, 64) for role in ("first", "last")
               for parity in (0, 1)} - found
    if missing:
        raise ValueError("beat coverage misses %s" % sorted(missing)[:4])

    case = Case("symbols", BASE, frame.store_bytes, 110)
    case.set_frame(frame, qtables)
    case.clear()
    classes = set()
    for index, scan in enumerate(scans):
        packet, tables = encode_scan(frame, scan, coefficients, fixed.get(index))
        result = case.scan(scan, tables, packet, expect_cause=0)
        if scan.kind() == "ac_first":
            classes |= {run.bit_length() - 1 for run in result.eob_runs}
        if index == 0 and tables[("dc", 0)].values != list(range(12)):
            raise ValueError("luma DC sizes %s" % sorted(tables[("dc", 0)].values))
    if not set(range(7)) <= classes:
        raise ValueError("AC first scans cover EOB classes %s" % sorted(classes))
    case.output()
    return case


def wide():
    frame = Frame(GREY, 1040, 16, BASE)
    qtables = [scaled_quant(LUMA_QUANT, 75)]
    coefficients = quantize_frame(frame, padded_image(frame, 28, noise=24, texture=16), qtables)
    scans = [
        Scan([0], 0, 0, 0, 1, [1]),
        Scan([0], 1, 63, 0, 1, ac_tables=[2]),
        Scan([0], 0, 0, 1, 0, [1]),
        Scan([0], 1, 63, 1, 0, ac_tables=[3]),
    ]
    case = Case("wide", BASE, frame.store_bytes, 111)
    case.set_frame(frame, qtables)
    case.clear()
    run_script(case, frame, coefficients, scans)
    case.output()
    return case


# Short-block rate pairs: for each shape a short greyscale frame of two block
# rows, 16 blocks each, and a long one with SHORT_RATE_ROWS rows of extra
# blocks between the same two. The frames follow one another in the store,
# so the case's final store holds every scan's result. Shapes 0 to 2 are AC
# first scans coded with an EOB in every block that ends before Se, the
# others AC refinement scans. Shapes 3 to 8 refine history coefficients
# alone, so their blocks lie in EOB runs. Shapes 9 to 11 hold new
# coefficients alone, each coded as one symbol, and each block ends by
# placing one at Se, with no EOB. The dense_rates case holds shapes 12 to
# 27, dense refinement blocks of history coefficients at fixed positions, one
# or two more than the band's fetched beats and spread one or two a beat over
# bands of 3, 4, 7 and 8 beats, each with random correction bits (about half
# of them 1) and with every correction bit 1. Every shape draws its blocks from one
# random stream in turn, so new shapes go at the end to leave the earlier
# pairs as they are.
SHORT_RATE_ROWS = 6
SHORT_RATE_WIDTH = 128


def single_coefficient(rng, column, low, high):
    block = [0] * 64
    if low <= high:
        block[low + column % (high - low + 1)] = coefficient(rng, rng.randrange(1, 9), 0)
    return block


def history_block(rng, count, low, high):
    block = [0] * 64
    for k in rng.sample(range(low, high + 1), count):
        block[k] = rng.choice([1, -1]) * rng.randrange(2, 256)
    return block


def fixed_history_block(rng, positions, all_ones):
    """History coefficients at the given k and nowhere else; each correction
    bit (bit 0 of the magnitude) is 1 when all_ones is set and random
    otherwise."""
    block = [0] * 64
    for k in positions:
        magnitude = 2 * rng.randrange(1, 128) + (1 if all_ones else rng.randrange(2))
        block[k] = rng.choice([1, -1]) * magnitude
    return block


def new_coefficient_block(rng, low, high):
    """Magnitude 1 at every k of the band: a history scan with Al = 1 codes
    them as zero, so each is a new coefficient of the refinement."""
    block = [0] * 64
    for k in range(low, high + 1):
        block[k] = rng.choice([1, -1])
    return block


def history_shape(rng, se, count, high):
    """Band 1 to se, count history coefficients among k = 1 to high."""
    return (Scan([0], 1, se, 1, 0), Scan([0], 1, se, 0, 1),
            lambda column: history_block(rng, count, 1, high),
            lambda column: history_block(rng, count, 1, high),
            (None, count))


def dense_shape(rng, se, positions, all_ones):
    """Band 1 to se, history coefficients at the given positions only."""
    return (Scan([0], 1, se, 1, 0), Scan([0], 1, se, 0, 1),
            lambda column: fixed_history_block(rng, positions, all_ones),
            lambda column: fixed_history_block(rng, positions, all_ones),
            (None, len(positions)))


# Dense shapes: band end, then the history positions, with one bit more than
# beats and with two more.
DENSE_SHAPES = [
    (23, [1, 8, 15, 23]),
    (23, [1, 8, 15, 16, 22, 23]),
    (31, [1, 8, 15, 16, 24]),
    (31, [1, 8, 15, 16, 24, 31]),
    (55, [1, 8, 16, 24, 31, 39, 47, 55]),
    (55, [1, 8, 15, 16, 24, 32, 39, 47, 55]),
    (63, [1, 8, 16, 24, 32, 40, 48, 56, 63]),
    (63, [1, 8, 15, 16, 24, 32, 40, 47, 48, 56]),
]


def new_coefficient_shape(rng, low, high):
    """Band low to high, a new coefficient at every k."""
    return (Scan([0], low, high, 1, 0), Scan([0], low, high, 0, 1),
            lambda column: new_coefficient_block(rng, low, high),
            lambda column: new_coefficient_block(rng, low, high),
            (high - low + 1, 0))


def short_rate_shapes(rng):
    """Per shape: the timed scan, the first scan that gives its history (or
    None), the blocks of the outer and of the extra rows by column, and the
    symbols and correction bits that each extra block carries (None where
    the EOB runs decide)."""
    return [
        (Scan([0], 1, 63, 0, 0), None,
         lambda column: single_coefficient(rng, column, 1, 16),
         lambda column: single_coefficient(rng, column, 1, 16),
         (2, 0)),
        (Scan([0], 1, 1, 0, 0), None,
         lambda column: single_coefficient(rng, column, 1, 1),
         lambda column: single_coefficient(rng, column, 1, 1),
         (1, 0)),
        (Scan([0], 1, 63, 0, 0), None,
         lambda column: single_coefficient(rng, column, 1, 16),
         lambda column: [0] * 64,
         (1, 0)),
        history_shape(rng, 63, 12, 63),
        history_shape(rng, 30, 8, 30),
        history_shape(rng, 7, 5, 7),
        history_shape(rng, 7, 2, 2),
        history_shape(rng, 7, 3, 3),
        history_shape(rng, 7, 4, 4),
        new_coefficient_shape(rng, 10, 10),
        new_coefficient_shape(rng, 46, 46),
        new_coefficient_shape(rng, 1, 7),
    ]


def dense_rate_shapes(rng):
    """The dense shapes, numbered on from the twelve of short_rate_shapes."""
    return [dense_shape(rng, se, positions, all_ones)
            for se, positions in DENSE_SHAPES for all_ones in (False, True)]


def shared_tables(encoder, scan, frames):
    """Optimal tables over the symbols of one scan of several frames."""
    sink = SymbolSink()
    for frame, coefficients in frames:
        encoder(frame, scan, coefficients, sink).run()
    return {key: optimal_table(counts) for key, counts in sink.frequencies.items()}


def rates():
    return rate_case("rates", 113, short_rate_shapes, 0)


def dense_rates():
    return rate_case("dense_rates", 116, dense_rate_shapes, 12)


def rate_case(name, seed, make_shapes, first_number):
    rng = random.Random(seed)
    qtables = [[1] * 64]
    shapes = make_shapes(rng)
    blocks_per_row = SHORT_RATE_WIDTH // 8
    extra = blocks_per_row * SHORT_RATE_ROWS

    frames = []
    base = BASE
    for shape in shapes:
        pair = []
        for rows in (2, SHORT_RATE_ROWS + 2):
            frame = Frame(GREY, SHORT_RATE_WIDTH, 8 * rows, base)
            pair.append(frame)
            base += frame.store_bytes
        frames.append(pair)
    case = Case(name, BASE, base - BASE, seed)

    for number, ((timed, history, outer, middle, promise), (short_frame, long_frame)) in enumerate(
            zip(shapes, frames)):
        rows = [[outer(column) for column in range(blocks_per_row)]]
        rows += [[middle(column) for column in range(blocks_per_row)]
                 for _ in range(SHORT_RATE_ROWS)]
        rows += [[outer(column) for column in range(blocks_per_row)]]
        long_coefficients = [rows]
        short_coefficients = [[rows[0], rows[-1]]]
        encoder = ScanEncoder if history else BlockEobEncoder
        encode = encode_scan if history else encode_block_eobs
        pairs = ((short_frame, short_coefficients), (long_frame, long_coefficients))
        timed_tables = shared_tables(encoder, timed, pairs)
        if history:
            history_tables = shared_tables(ScanEncoder, history, pairs)

        packets = []
        for frame, coefficients in pairs:
            case.set_frame(frame, qtables)
            case.clear()
            if history:
                packet = encode_scan(frame, history, coefficients, history_tables)[0]
                case.scan(history, history_tables, packet, expect_cause=0)
            packet = encode(frame, timed, coefficients, timed_tables)[0]
            case.scan(timed, timed_tables, packet, expect_cause=0)
            packets.append(len(case.packets) - 1)

        # the extra blocks carry what the shape promises
        short, long = (case.results[index] for index in packets)
        symbols = sum(long.symbols) - sum(short.symbols)
        corrections = sum(long.corrections) - sum(short.corrections)
        block_symbols, block_corrections = promise
        fetch_beats = timed.se // 8 - timed.ss // 8 + 1
        if corrections != extra * block_corrections or \
                0 < corrections <= extra * fetch_beats:
            raise ValueError("rate shape %d: %d correction bits" % (number, corrections))
        if block_symbols is not None and symbols != extra * block_symbols:
            raise ValueError("rate shape %d: %d extra symbols" % (number, symbols))
        case.shape_pair(first_number + number, *packets)

    case.output()
    return case


# AC refinement bands of every fetch width, 1 to 8 beats, at several
# positions. Each frame is greyscale, 384 x 8 (48 blocks in one row), in its
# own part of the store; an AC first scan over 1-63 with Al = 1 gives every
# coefficient its history, and the frame's bands, which share no coefficient
# but may share a beat, are then refined with Ah = 1, Al = 0.
REFINE_BAND_FRAMES = [
    [(1, 10), (11, 50), (51, 63)],
    [(1, 47), (48, 63)],
    [(1, 5), (6, 20), (21, 52), (53, 63)],
    [(1, 31), (32, 63)],
    [(1, 63)],
    [(8, 63), (1, 7)],
    [(9, 55), (56, 63), (1, 8)],
]


def refine_band_block(rng):
    """Coefficients 1 to 63 at random: zero, a new coefficient of the
    refinement (magnitude 1) or a history coefficient (2 to 15)."""
    block = [0] * 64
    for k in range(1, 64):
        draw = rng.random()
        if draw < 0.25:
            block[k] = rng.choice([1, -1])
        elif draw < 0.6:
            block[k] = rng.choice([1, -1]) * rng.randrange(2, 16)
    return block


def refine_bands():
    rng = random.Random(114)
    qtables = [scaled_quant(LUMA_QUANT, 50)]
    frames = []
    base = BASE
    for bands in REFINE_BAND_FRAMES:
        frame = Frame(GREY, 384, 8, base)
        frames.append(frame)
        base += frame.store_bytes
    case = Case("refine_bands", BASE, base - BASE, 114)
    widths = set()
    for frame, bands in zip(frames, REFINE_BAND_FRAMES):
        coefficients = [[[refine_band_block(rng) for _ in range(frame.stride[0])]]]
        case.set_frame(frame, qtables)
        case.clear()
        run_script(case, frame, coefficients, [Scan([0], 1, 63, 0, 1, ac_tables=[1])])
        for number, (ss, se) in enumerate(bands):
            scan = Scan([0], ss, se, 1, 0, ac_tables=[number % 4])
            run_script(case, frame, coefficients, [scan])
            widths.add(se // 8 - ss // 8 + 1)
    if widths != set(range(1, 9)):
        raise ValueError("refinement fetch widths %s" % sorted(widths))
    case.output()
    return case


def reset_output():
    """A 4:2:0 frame whose coefficients the store holds from the start: the
    program writes its registers and quantization tables and runs the output
    pass. The bench runs it after a greyscale output pass and a core reset."""
    frame = Frame(YUV420, 48, 32, BASE)
    qtables = quant_tables(85)
    coefficients = quantize_frame(frame, padded_image(frame, 29), qtables)
    case = Case("reset_output", BASE, frame.store_bytes, 115)
    case.store.clear(frame)
    scans = [
        Scan([0, 1, 2], 0, 0, 0, 0, [0, 1, 1]),
        Scan([0], 1, 63, 0, 0, ac_tables=[0]),
        Scan([1], 1, 63, 0, 0, ac_tables=[1]),
        Scan([2], 1, 63, 0, 0, ac_tables=[1]),
    ]
    for scan in scans:
        packet, tables = encode_scan(frame, scan, coefficients)
        dc = [None] * 4
        ac = [None] * 4
        for (kind, index), table in tables.items():
            (dc if kind == "dc" else ac)[index] = table
        if decode_scan(frame, scan, dc, ac, packet, case.store).cause:
            raise ValueError("reset_output: the store's scans do not decode")
    case.store_init = case.store.words()
    case.set_frame(frame, qtables)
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
    symbols,
    wide,
    rates,
    dense_rates,
    refine_bands,
    reset_output,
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
