import io
import os
import subprocess
import sys
import tempfile

import pytest
from PIL import Image

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import gen_cases
from model.bitstream import BitReader, BitWriter, END_LAST, END_MARKER, END_RESTART, Segment
from model.decoder import CAUSE_BAD_CODE, CAUSE_DATA_END, CAUSE_RESTART, decode_scan
from model.encoder import (CHROMA_QUANT, LUMA_QUANT, encode_scan, fixed_dc_table, jpeg_file,
                           quantize_frame, scaled_quant, standard_script)
from model.crafted import SHAPES, beat_coverage, shaped_table
from model.frame import GREY, YUV420, YUV422, YUV444, Frame, Scan, Store
from model.huffman import HuffmanTable, optimal_table
from model.images import synthetic
from model.output import idct, output_planes, pixel_beats
from model.registers import AC_VALUES, DC_VALUES

BASE = 0x12_3400_0000

# Pillow's libjpeg uses its own IDCT, so samples may differ by this much
TOLERANCE = 2

def table_set(tables):
    dc = [None] * 4
    ac = [None] * 4
    for (kind, index), table in tables.items():
        (dc if kind == "dc" else ac)[index] = table
    return dc, ac


def encode_and_decode(frame, qtables, image, scans):
    coefficients = quantize_frame(frame, image, qtables)
    store = Store(frame.store_base, frame.store_bytes)
    store.fill_pattern(3)
    store.clear(frame)
    segments = []
    for scan in scans:
        packet, tables = encode_scan(frame, scan, coefficients)
        segments.append((packet, tables))
        dc, ac = table_set(tables)
        result = decode_scan(frame, scan, dc, ac, packet, store)
        assert result.cause == 0, result.detail
        assert result.blocks == sum(len(mcu) for mcu in scan.mcus(frame))
    return coefficients, store, segments


def pillow_planes(data, components):
    image = Image.open(io.BytesIO(data))
    if components == 3:
        image.draft("YCbCr", None)
    image.load()
    return [band.load() for band in image.split()]


def chroma_reference(frame, qtables, coefficients, component):
    """Pillow's decode of one chroma component, as a greyscale JPEG."""
    cw = -(-frame.width // 2)
    ch = -(-frame.height // 2) if frame.format == YUV420 else frame.height
    grey = Frame(GREY, cw, ch, BASE, qtables=(0,))
    planes = [[row[:grey.stride[0]] for row in coefficients[component][:grey.block_rows[0]]]]
    scans = [Scan([0], 0, 0, 0, 0), Scan([0], 1, 63, 0, 0)]
    table = [qtables[frame.qtables[component]]]
    segments = [encode_scan(grey, scan, planes) for scan in scans]
    pixels = pillow_planes(jpeg_file(grey, table, scans, segments), 1)[0]
    return [[pixels[x, y] for x in range(cw)] for y in range(ch)], cw, ch


def replicated(frame, chroma, cw, ch, X, Y):
    """Upsampled chroma at (X, Y) with the edge replication rule."""
    ylimit = min(ch - 1, 8 * (Y // frame.mcu_height) + 7)

    def e(x, y):
        return chroma[min(max(y, 0), ylimit)][min(max(x, 0), cw - 1)]

    x = X >> 1
    if frame.format == YUV420:
        y = Y >> 1
        other = y - 1 if Y % 2 == 0 else y + 1

        def s(xx):
            return 3 * e(xx, y) + e(xx, other)

        if X % 2 == 0:
            return (3 * s(x) + s(x - 1) + 8) >> 4
        return (3 * s(x) + s(x + 1) + 7) >> 4
    if X % 2 == 0:
        return (3 * e(x, Y) + e(x - 1, Y) + 1) >> 2
    return (3 * e(x, Y) + e(x + 1, Y) + 2) >> 2


PILLOW_FRAMES = [
    (YUV420, 128, 128, 0, 11),
    (YUV420, 50, 38, 2, 12),
    (YUV420, 40, 72, 0, 13),
    (YUV422, 44, 36, 3, 14),
    (YUV422, 64, 32, 0, 15),
    (YUV444, 40, 32, 1, 16),
    (GREY, 36, 28, 0, 17),
]


@pytest.mark.parametrize("fmt,width,height,restart,seed", PILLOW_FRAMES)
def test_against_pillow(fmt, width, height, restart, seed):
    frame = Frame(fmt, width, height, BASE)
    qtables = [scaled_quant(LUMA_QUANT, 85), scaled_quant(CHROMA_QUANT, 80)]
    image = synthetic(width, height, frame.mcu_cols * frame.mcu_width,
                      frame.mcu_rows * frame.mcu_height, seed, noise=20)
    scans = standard_script(frame.components, restart=restart)
    coefficients, store, segments = encode_and_decode(frame, qtables, image, scans)
    reference = pillow_planes(jpeg_file(frame, qtables, scans, segments), frame.components)
    luma, blue, red = output_planes(frame, store, qtables)
    model = [luma, blue, red]

    worst = 0
    for c in range(len(reference)):
        for y in range(height):
            last = y % frame.mcu_height == frame.mcu_height - 1
            if last and c and fmt == YUV420:
                continue
            for x in range(width):
                worst = max(worst, abs(model[c][y][x] - reference[c][x, y]))
    assert worst <= TOLERANCE

    if fmt == GREY:
        assert all(value == 128 for row in blue for value in row)
        assert all(value == 128 for row in red for value in row)
        return

    if fmt in (YUV420, YUV422):
        worst = 0
        for c in (1, 2):
            chroma, cw, ch = chroma_reference(frame, qtables, coefficients, c)
            for y in range(height):
                for x in range(width):
                    expected = replicated(frame, chroma, cw, ch, x, y)
                    worst = max(worst, abs(model[c][y][x] - expected))
        assert worst <= TOLERANCE


@pytest.mark.parametrize("fmt,width,height", [(YUV420, 50, 38), (YUV422, 44, 36), (GREY, 20, 12)])
def test_store_holds_quantized_coefficients(fmt, width, height):
    frame = Frame(fmt, width, height, BASE)
    qtables = [scaled_quant(LUMA_QUANT, 90), scaled_quant(CHROMA_QUANT, 90)]
    image = synthetic(width, height, frame.mcu_cols * frame.mcu_width,
                      frame.mcu_rows * frame.mcu_height, 8, noise=30)
    scans = standard_script(frame.components, restart=1)
    coefficients, store, segments = encode_and_decode(frame, qtables, image, scans)
    for c in range(frame.components):
        for by in range(frame.block_rows[c]):
            for bx in range(frame.stride[c]):
                expected = list(coefficients[c][by][bx])
                if bx >= frame.real_cols[c] or by >= frame.real_rows[c]:
                    expected[1:] = [0] * 63
                assert store.read_block(frame.block_address(c, bx, by)) == expected
    gap = frame.base[1] - 128 - BASE if frame.components > 1 else None
    if gap is not None:
        assert bytes(store.memory[gap:gap + 128]) != bytes(128)


def test_write_strobes_follow_band():
    frame, qtables, coefficients = small_frame()
    store = Store(BASE, frame.store_bytes)
    for scan in [Scan([0, 1, 2], 0, 0, 0, 1), Scan([0, 1, 2], 0, 0, 1, 0),
                 Scan([0], 3, 20, 0, 1), Scan([0], 3, 20, 1, 0)]:
        packet, tables = encode_scan(frame, scan, coefficients)
        dc, ac = table_set(tables)
        result = decode_scan(frame, scan, dc, ac, packet, store)
        assert result.cause == 0
        for write in result.writes:
            assert write.fetch == {"dc_refine": (0, 0), "ac_refine": (0, 2)}.get(scan.kind())
            if scan.ss == 0:
                assert (write.first, write.last, write.indices) == (0, 0, [0])
            elif scan.ah:
                assert (write.first, write.last) == (0, 2)
                assert write.indices == list(range(3, 21))
            elif not write.empty:
                assert set(write.indices) <= set(range(3, 21))


def test_last_row_differs_from_pillow():
    # the replication rule is visible: Pillow filters against the next row
    frame = Frame(YUV420, 32, 32, BASE)
    qtables = [scaled_quant(LUMA_QUANT, 90), scaled_quant(CHROMA_QUANT, 90)]
    image = synthetic(32, 32, 32, 32, 4, noise=0)
    for y in range(32):
        for x in range(32):
            image[2][y][x] = 60 if y < 16 else 200
    scans = standard_script(3)
    coefficients, store, segments = encode_and_decode(frame, qtables, image, scans)
    reference = pillow_planes(jpeg_file(frame, qtables, scans, segments), 3)
    model = output_planes(frame, store, qtables)
    difference = max(abs(model[2][15][x] - reference[2][x, 15]) for x in range(32))
    assert difference > 10


def test_standard_dc_table():
    table = fixed_dc_table()
    assert table.encode(0) == (0b00, 2)
    assert table.encode(1) == (0b010, 3)
    assert table.encode(5) == (0b110, 3)
    assert table.encode(6) == (0b1110, 4)
    assert table.encode(11) == (0b111111110, 9)
    assert table.justified(2) == 0x0000
    assert table.justified(3) == 0x4000
    assert table.justified(9) == 0xFF00
    assert table.lookup(0x4000) == (3, 1)
    assert table.lookup(0xFF00) == (9, 11)
    assert table.lookup(0xFF80) == (9, None)
    assert table.lookup(0xFFFF) == (9, None)


def test_optimal_table_limits_length():
    frequencies = {}
    a, b = 1, 1
    for symbol in range(40):
        frequencies[symbol] = a
        a, b = b, a + b
    table = optimal_table(frequencies)
    assert max(length for code, length in table.codes.values()) <= 16
    assert sorted(table.values) == list(range(40))
    for value, (code, length) in table.codes.items():
        window = (code << (16 - length)) | ((1 << (16 - length)) - 1)
        assert table.lookup(window) == (length, value)


def test_single_symbol_table():
    table = optimal_table({5: 10})
    assert table.encode(5) == (0, 1)
    assert table.lookup(0x7FFF) == (1, 5)
    assert table.lookup(0x8000) == (1, None)


def test_stuffing_and_fill():
    writer = BitWriter()
    writer.put(0xFF, 8)
    writer.put(0x12, 8)
    writer.put(0x7, 3)
    writer.flush()
    assert bytes(writer.data) == b"\xff\x00\x12\xff\x00"
    segment = Segment(b"\xff\x00\x12\xff\xff\xff\x00\x34", 0)
    assert bytes(segment.data) == b"\xff\x12\xff\x34"
    assert segment.origin == [0, 2, 5, 7]
    assert segment.end_kind == END_LAST


def test_markers():
    segment = Segment(b"\x12\xff\xd3\x34", 0)
    assert bytes(segment.data) == b"\x12"
    assert (segment.end_kind, segment.rst_index, segment.resume) == (END_RESTART, 3, 3)
    segment = Segment(b"\x12\xff\xff\xd9\x00", 0)
    assert segment.end_kind == END_MARKER
    reader = BitReader(b"\xa0\xff\xd0\x5f\xff\xc4")
    assert reader.take(3) == 0b101
    assert reader.restart() == (END_RESTART, 0)
    assert reader.take(8) == 0x5F
    assert reader.available() == 0
    assert reader.peek(4) == 0xF
    assert reader.restart() == (END_MARKER, 0)


def test_restart_marker_order():
    writer = BitWriter()
    for index in range(10):
        writer.put(index, 5)
        writer.marker(0xD0 + index % 8)
    data = bytes(writer.data)
    reader = BitReader(data)
    for index in range(10):
        assert reader.take(5) == index
        assert reader.restart() == (END_RESTART, index % 8)


def long_eob_frame(nonzero):
    frame = Frame(GREY, 4096, 520, 0)
    blocks = [[[0] * 64 for _ in range(frame.stride[0])] for _ in range(frame.block_rows[0])]
    for index, value in nonzero.items():
        blocks[index // frame.stride[0]][index % frame.stride[0]][63] = value
    return frame, [blocks]


def test_eob_runs_up_to_32767():
    frame, coefficients = long_eob_frame({32767: 3, 33000: -1})
    scan = Scan([0], 63, 63, 0, 0)
    packet, tables = encode_scan(frame, scan, coefficients)
    table = tables[("ac", 0)]
    assert 0xE0 in table.values
    store = Store(0, frame.store_bytes)
    dc, ac = table_set(tables)
    result = decode_scan(frame, scan, dc, ac, packet, store)
    assert result.cause == 0
    assert result.blocks == frame.block_count()
    written = [write for write in result.writes if not write.empty]
    assert [write.address // 128 for write in written] == [32767, 33000]
    assert store.read_block(32767 * 128)[63] == 3
    assert store.read_block(33000 * 128)[63] == -1


@pytest.mark.parametrize("run", [1, 2, 3, 4, 7, 8, 255, 256, 1000, 16383, 16384, 32766, 32767])
def test_eob_run_classes(run):
    # EOBRn symbols decoded directly from a hand-made segment
    size = run.bit_length() - 1
    values = sorted({size << 4, 0x01})
    table = HuffmanTable([0, len(values)] + [0] * 14, values)
    frame = Frame(GREY, 8, 8 * (run + 1), 0)
    writer = BitWriter()
    code, length = table.encode(size << 4)
    writer.put(code, length)
    writer.put(run, size)
    code, length = table.encode(0x01)
    writer.put(code, length)
    writer.put(1, 1)
    writer.flush()
    store = Store(0, frame.store_bytes)
    scan = Scan([0], 5, 5, 0, 0)
    result = decode_scan(frame, scan, [None] * 4, [table] * 4, bytes(writer.data), store)
    assert result.cause == 0
    assert result.blocks == run + 1
    assert all(write.empty for write in result.writes[:run])
    assert store.read_block(run * 128)[5] == 1


def small_frame():
    frame = Frame(YUV420, 32, 32, BASE)
    qtables = [scaled_quant(LUMA_QUANT, 90), scaled_quant(CHROMA_QUANT, 90)]
    image = synthetic(32, 32, 32, 32, 9, noise=30)
    return frame, qtables, quantize_frame(frame, image, qtables)


def test_truncated_segment_keeps_old_coefficients():
    frame, qtables, coefficients = small_frame()
    store = Store(BASE, frame.store_bytes)
    store.clear(frame)
    first = Scan([0], 1, 63, 0, 1)
    packet, tables = encode_scan(frame, first, coefficients)
    dc, ac = table_set(tables)
    decode_scan(frame, first, dc, ac, packet, store)
    before = bytes(store.memory)
    refine = Scan([0], 1, 63, 1, 0)
    packet, tables = encode_scan(frame, refine, coefficients)
    dc, ac = table_set(tables)
    cut = len(packet) // 2
    result = decode_scan(frame, refine, dc, ac, packet[:cut], store)
    assert result.cause == CAUSE_DATA_END
    assert 0 < result.blocks < 16
    for index in range(result.blocks, 16):
        by, bx = divmod(index, 4)
        address = frame.block_address(0, bx, by)
        offset = address - BASE
        assert bytes(store.memory[offset:offset + 128]) == before[offset:offset + 128]
    assert len(result.writes) == result.blocks


def test_restart_mismatch_and_invalid_code():
    frame, qtables, coefficients = small_frame()
    scan = Scan([1], 1, 63, 0, 0, restart=1)
    packet, tables = encode_scan(frame, scan, coefficients)
    dc, ac = table_set(tables)
    position = packet.index(b"\xff\xd1")
    bad = packet[:position] + b"\xff\xd2" + packet[position + 2:]
    store = Store(BASE, frame.store_bytes)
    result = decode_scan(frame, scan, dc, ac, bad, store)
    assert (result.cause, result.blocks) == (CAUSE_RESTART, 2)
    result = decode_scan(frame, scan, dc, ac, b"\xff\x00\xff\x00\xff\x00", store)
    assert (result.cause, result.blocks) == (CAUSE_BAD_CODE, 0)


def test_ac_first_writes_nonzero_beats_only():
    frame, qtables, coefficients = small_frame()
    block = coefficients[0][0][0]
    for k in range(1, 64):
        block[k] = 0
    block[12] = 5
    block[30] = -2
    scan = Scan([0], 1, 63, 0, 0)
    packet, tables = encode_scan(frame, scan, coefficients)
    dc, ac = table_set(tables)
    store = Store(BASE, frame.store_bytes)
    result = decode_scan(frame, scan, dc, ac, packet, store)
    write = result.writes[0]
    assert (write.first, write.last) == (1, 3)
    assert write.indices == list(range(8, 32))


def test_idct_flat_block():
    block = [0] * 64
    block[0] = 8 * 10
    assert idct(block) == [138] * 64
    block[0] = -32768
    assert idct(block) == [0] * 64


@pytest.mark.parametrize("fmt,beats", [(YUV420, 32), (YUV422, 16), (YUV444, 8), (GREY, 8)])
def test_beat_order(fmt, beats):
    frame = Frame(fmt, 40, 24, BASE)
    store = Store(BASE, frame.store_bytes)
    qtables = [[1] * 64] * 2
    output = pixel_beats(frame, store, qtables)
    tiles = frame.mcu_cols * frame.mcu_rows
    assert len(output) == tiles * beats
    assert [beat[0] for beat in output].count(True) == 1 and output[0][0]
    assert [index for index, beat in enumerate(output) if beat[1]] == [
        beats * (tile + 1) - 1 for tile in range(tiles)]
    expected = 128 | (128 << 8) | (128 << 16)
    assert all(beat[2] == sum(expected << (24 * i) for i in range(8)) for beat in output)


def beat_planes(frame, lines):
    """Y, Cb, Cr planes of the padded frame from pixels.hex lines."""
    width = frame.mcu_cols * frame.mcu_width
    height = frame.mcu_rows * frame.mcu_height
    result = [[[None] * width for _ in range(height)] for _ in range(3)]
    beats = iter(lines)
    for my in range(frame.mcu_rows):
        for mx in range(frame.mcu_cols):
            for row in range(frame.mcu_height):
                for half in range(frame.mcu_width // 8):
                    value = int(next(beats), 16)
                    last_beat = row == frame.mcu_height - 1 and half == frame.mcu_width // 8 - 1
                    assert (value >> 192) & 1 == last_beat
                    assert (value >> 193) & 1 == (my == mx == row == half == 0)
                    for i in range(8):
                        pixel = value >> (24 * i)
                        for c in range(3):
                            Y = my * frame.mcu_height + row
                            X = mx * frame.mcu_width + 8 * half + i
                            result[c][Y][X] = (pixel >> (8 * c)) & 0xFF
    assert next(beats, None) is None
    return result


# symbols is left out: its coefficients are chosen directly and saturate in the IDCT
@pytest.mark.parametrize("name", ["workload", "format_422", "format_444", "grey", "padding",
                                  "resident", "restarts", "eob_runs", "wide"])
def test_case_pixels_against_pillow(name):
    case = getattr(gen_cases, name)()
    frame = case.frame
    with open(os.path.join(ROOT, "tests", "cases", name, "pixels.hex")) as handle:
        lines = handle.read().split()
    planes = beat_planes(frame, lines)
    reference = pillow_planes(case.jpeg(), frame.components)
    worst = 0
    for c in range(len(reference)):
        for y in range(frame.height):
            if c and frame.format == YUV420 and y % 16 == 15:
                continue
            for x in range(frame.width):
                worst = max(worst, abs(planes[c][y][x] - reference[c][x, y]))
    assert worst <= TOLERANCE
    if frame.format == GREY:
        assert all(value == 128 for row in planes[1] + planes[2] for value in row)
    if frame.format in (YUV420, YUV422):
        stored = [[[case.store.read_block(frame.block_address(c, bx, by))
                    for bx in range(frame.stride[c])]
                   for by in range(frame.block_rows[c])]
                  for c in range(3)]
        worst = 0
        for c in (1, 2):
            chroma, cw, ch = chroma_reference(frame, case.qtables, stored, c)
            for y in range(frame.height):
                for x in range(frame.width):
                    expected = replicated(frame, chroma, cw, ch, x, y)
                    worst = max(worst, abs(planes[c][y][x] - expected))
        assert worst <= TOLERANCE


def test_table_writes_are_read_back():
    program = gen_cases.format_444().program
    words = program.words
    lanes = {}
    checked = 0
    for index, word in enumerate(words):
        kind = word >> 60
        address = (word >> 32) & 0x3FF
        data = word & 0xFFFFFFFF
        if kind != 1 or address < DC_VALUES:
            continue
        if address >= AC_VALUES:
            lanes.setdefault(address, {})[data >> 8] = data & 0xFF
            following = words[index + 1]
            if following >> 60 == 1:
                assert (following >> 32) & 0x3FF == address
                continue
            expected = sum(lanes[address][t] << (8 * t) for t in range(4))
        else:
            expected = data
            following = words[index + 1]
        assert following == (2 << 60) | (address << 32) | expected
        checked += 1
    assert checked > 300


def test_beat_coverage_needs_a_lone_coefficient():
    block = [0] * 64
    block[9] = 4
    block[20] = -6
    assert beat_coverage([block], 1, 63, 1) == {(9, "first", 0), (20, "last", 0)}
    block[21] = 2
    assert beat_coverage([[0] * 64, block], 1, 63, 1) == {(9, "first", 1)}
    block[21] = 1
    assert (20, "last", 0) in beat_coverage([block], 1, 63, 1)


@pytest.mark.parametrize("shape", sorted(SHAPES))
def test_shaped_tables_decode_every_value(shape):
    values = list(range(170))
    table = shaped_table(values, shape, 5)
    assert sum(table.counts) == 170
    for value in values:
        code, length = table.encode(value)
        assert table.lookup(code << (16 - length)) == (length, value)


def test_shaped_table_needs_enough_values():
    with pytest.raises(ValueError):
        shaped_table(list(range(60)), "six_bit", 1)


def test_cases_are_current():
    committed = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, "-m", "model.gen_cases", "--out", folder],
                       cwd=ROOT, check=True)
        generated = sorted(name for name in os.listdir(folder))
        present = sorted(name for name in os.listdir(committed)
                         if os.path.isdir(os.path.join(committed, name)))
        assert generated == present
        for name in generated:
            for file_name in sorted(os.listdir(os.path.join(folder, name))):
                with open(os.path.join(folder, name, file_name), "rb") as handle:
                    fresh = handle.read()
                with open(os.path.join(committed, name, file_name), "rb") as handle:
                    assert handle.read() == fresh, "%s/%s is stale" % (name, file_name)
