"""Progressive JPEG encoder for the project's synthetic test images."""

from .bitstream import BitWriter
from .frame import Scan
from .huffman import HuffmanTable, optimal_table
from .output import MATRIX, ZIGZAG

LUMA_QUANT = [
    16, 11, 10, 16, 24, 40, 51, 61,
    12, 12, 14, 19, 26, 58, 60, 55,
    14, 13, 16, 24, 40, 57, 69, 56,
    14, 17, 22, 29, 51, 87, 80, 62,
    18, 22, 37, 56, 68, 109, 103, 77,
    24, 35, 55, 64, 81, 104, 113, 92,
    49, 64, 78, 87, 103, 121, 120, 101,
    72, 92, 95, 98, 112, 100, 103, 99,
]

CHROMA_QUANT = [
    17, 18, 24, 47, 99, 99, 99, 99,
    18, 21, 26, 66, 99, 99, 99, 99,
    24, 26, 56, 99, 99, 99, 99, 99,
    47, 66, 99, 99, 99, 99, 99, 99,
    99, 99, 99, 99, 99, 99, 99, 99,
    99, 99, 99, 99, 99, 99, 99, 99,
    99, 99, 99, 99, 99, 99, 99, 99,
    99, 99, 99, 99, 99, 99, 99, 99,
]


# T.81 Annex K.3 DC tables, for scans coded without optimal tables
DC_LUMA_COUNTS = [0, 1, 5, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0]
DC_CHROMA_COUNTS = [0, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0]


def fixed_dc_table(chroma=False):
    return HuffmanTable(DC_CHROMA_COUNTS if chroma else DC_LUMA_COUNTS, list(range(12)))


def scaled_quant(base, quality):
    """Quantization table in natural order for a quality of 1 to 100."""
    if quality < 50:
        scale = 5000 // quality
    else:
        scale = 200 - 2 * quality
    return [max(1, min(255, (value * scale + 50) // 100)) for value in base]


def round_divide(numerator, denominator):
    """Division rounding half away from zero, denominator positive."""
    if numerator >= 0:
        return (numerator + denominator // 2) // denominator
    return -((-numerator + denominator // 2) // denominator)


def forward_dct(samples, qtable):
    """8x8 samples (rows of 8) to quantized coefficients in zigzag order."""
    temp = [[0] * 8 for _ in range(8)]
    for y in range(8):
        row = samples[y]
        for u in range(8):
            temp[y][u] = sum(MATRIX[x][u] * (row[x] - 128) for x in range(8))
    natural = [0] * 64
    for v in range(8):
        for u in range(8):
            total = sum(MATRIX[y][v] * temp[y][u] for y in range(8))
            natural[8 * v + u] = round_divide(total, qtable[8 * v + u] << 26)
    return [natural[ZIGZAG[k]] for k in range(64)]


def downsample(plane, horizontal, vertical):
    height = len(plane) // vertical
    width = len(plane[0]) // horizontal
    area = horizontal * vertical
    out = []
    for y in range(height):
        row = []
        for x in range(width):
            total = 0
            for dy in range(vertical):
                for dx in range(horizontal):
                    total += plane[vertical * y + dy][horizontal * x + dx]
            row.append((total + area // 2 - ((x + y) & 1)) // area if area > 1 else total)
        out.append(row)
    return out


def component_planes(frame, image):
    """Sample planes of the padded frame from full-size Y, Cb, Cr planes."""
    planes = [image[0]]
    if frame.components == 1:
        return planes
    horizontal = frame.hmax
    vertical = frame.vmax
    for c in (1, 2):
        planes.append(downsample(image[c], horizontal, vertical))
    return planes


def quantize_frame(frame, image, qtables):
    """Coefficients of every stored block: coefficients[c][by][bx] in zigzag order."""
    planes = component_planes(frame, image)
    result = []
    for c in range(frame.components):
        plane = planes[c]
        qtable = qtables[frame.qtables[c]]
        rows = []
        for by in range(frame.block_rows[c]):
            row = []
            for bx in range(frame.stride[c]):
                samples = [plane[8 * by + y][8 * bx:8 * bx + 8] for y in range(8)]
                row.append(forward_dct(samples, qtable))
            rows.append(row)
        result.append(rows)
    return result


class SymbolSink:
    """First pass: counts symbols per table."""

    def __init__(self):
        self.frequencies = {}

    def symbol(self, table, value):
        counts = self.frequencies.setdefault(table, {})
        counts[value] = counts.get(value, 0) + 1

    def bits(self, value, length):
        pass

    def restart(self, index):
        pass

    def finish(self):
        pass


class StreamSink:
    """Second pass: writes the entropy-coded segment."""

    def __init__(self, tables):
        self.tables = tables
        self.writer = BitWriter()

    def symbol(self, table, value):
        code, length = self.tables[table].encode(value)
        self.writer.put(code, length)

    def bits(self, value, length):
        if length:
            self.writer.put(value & ((1 << length) - 1), length)

    def restart(self, index):
        self.writer.marker(0xD0 + index % 8)

    def finish(self):
        self.writer.flush()


MAX_CORRECTION_BITS = 1000


class ScanEncoder:
    def __init__(self, frame, scan, coefficients, sink):
        self.frame = frame
        self.scan = scan
        self.coefficients = coefficients
        self.sink = sink

    def emit_eobrun(self):
        if self.eobrun:
            size = self.eobrun.bit_length() - 1
            self.sink.symbol(("ac", self.table), size << 4)
            self.sink.bits(self.eobrun, size)
            self.eobrun = 0
            for bit in self.pending:
                self.sink.bits(bit, 1)
            self.pending = []

    def dc_first(self, block, slot):
        value = block[0] >> self.scan.al
        difference = value - self.predictor[slot]
        self.predictor[slot] = value
        magnitude = abs(difference)
        size = magnitude.bit_length()
        self.sink.symbol(("dc", self.scan.dc_tables[slot]), size)
        if difference < 0:
            difference -= 1
        self.sink.bits(difference, size)

    def dc_refine(self, block, slot):
        self.sink.bits((block[0] >> self.scan.al) & 1, 1)

    def ac_first(self, block, slot):
        scan = self.scan
        run = 0
        for k in range(scan.ss, scan.se + 1):
            magnitude = abs(block[k]) >> scan.al
            if magnitude == 0:
                run += 1
                continue
            self.emit_eobrun()
            while run > 15:
                self.sink.symbol(("ac", self.table), 0xF0)
                run -= 16
            size = magnitude.bit_length()
            self.sink.symbol(("ac", self.table), (run << 4) | size)
            self.sink.bits(magnitude if block[k] > 0 else ~magnitude, size)
            run = 0
        if run:
            self.eobrun += 1
            if self.eobrun == 0x7FFF:
                self.emit_eobrun()

    def ac_refine(self, block, slot):
        scan = self.scan
        absolute = {k: abs(block[k]) >> scan.al for k in range(scan.ss, scan.se + 1)}
        end = 0
        for k in range(scan.ss, scan.se + 1):
            if absolute[k] == 1:
                end = k
        run = 0
        buffered = []
        for k in range(scan.ss, scan.se + 1):
            value = absolute[k]
            if value == 0:
                run += 1
                continue
            while run > 15 and k <= end:
                self.emit_eobrun()
                self.sink.symbol(("ac", self.table), 0xF0)
                run -= 16
                for bit in buffered:
                    self.sink.bits(bit, 1)
                buffered = []
            if value > 1:
                buffered.append(value & 1)
                continue
            self.emit_eobrun()
            self.sink.symbol(("ac", self.table), (run << 4) | 1)
            self.sink.bits(0 if block[k] < 0 else 1, 1)
            for bit in buffered:
                self.sink.bits(bit, 1)
            buffered = []
            run = 0
        if run or buffered:
            self.eobrun += 1
            self.pending += buffered
            if self.eobrun == 0x7FFF or len(self.pending) > MAX_CORRECTION_BITS - 64 + 1:
                self.emit_eobrun()

    def run(self, invalid_after=None):
        frame = self.frame
        scan = self.scan
        encode = getattr(self, scan.kind())
        self.table = scan.ac_tables[0]
        self.predictor = [0] * len(scan.components)
        self.eobrun = 0
        self.pending = []
        self.blocks = 0
        restarts = 0
        for index, mcu in enumerate(scan.mcus(frame)):
            if scan.restart and index and index % scan.restart == 0:
                self.emit_eobrun()
                self.sink.restart(restarts)
                restarts += 1
                self.predictor = [0] * len(scan.components)
            for slot, component, bx, by in mcu:
                if invalid_after is not None and self.blocks == invalid_after:
                    # ones from here on form no valid code
                    self.emit_eobrun()
                    self.sink.bits(0xFFFFFF, 24)
                    self.sink.finish()
                    return
                encode(self.coefficients[component][by][bx], slot)
                self.blocks += 1
        self.emit_eobrun()
        self.sink.finish()


def scan_tables(frame, scan, coefficients):
    """Optimal Huffman tables for one scan, keyed ("dc"|"ac", index)."""
    sink = SymbolSink()
    ScanEncoder(frame, scan, coefficients, sink).run()
    return {key: optimal_table(counts) for key, counts in sink.frequencies.items()}


def encode_scan(frame, scan, coefficients, tables=None, invalid_after=None):
    """Entropy-coded segment of one scan and the tables it uses.

    With invalid_after = n, the segment holds n blocks and then ones.
    """
    if tables is None:
        tables = scan_tables(frame, scan, coefficients)
    sink = StreamSink(tables)
    ScanEncoder(frame, scan, coefficients, sink).run(invalid_after)
    return bytes(sink.writer.data), tables


def standard_script(components, restart=0, dc_tables=(0, 1, 1), ac_tables=(0, 1, 1)):
    """libjpeg's standard progressive script (jpeg_simple_progression)."""
    if components == 1:
        return [
            Scan([0], 0, 0, 0, 1, dc_tables[:1], restart=restart),
            Scan([0], 1, 5, 0, 2, ac_tables=ac_tables[:1], restart=restart),
            Scan([0], 6, 63, 0, 2, ac_tables=ac_tables[:1], restart=restart),
            Scan([0], 1, 63, 2, 1, ac_tables=ac_tables[:1], restart=restart),
            Scan([0], 0, 0, 1, 0, dc_tables[:1], restart=restart),
            Scan([0], 1, 63, 1, 0, ac_tables=ac_tables[:1], restart=restart),
        ]
    return [
        Scan([0, 1, 2], 0, 0, 0, 1, dc_tables, restart=restart),
        Scan([0], 1, 5, 0, 2, ac_tables=ac_tables[0:1], restart=restart),
        Scan([2], 1, 63, 0, 1, ac_tables=ac_tables[2:3], restart=restart),
        Scan([1], 1, 63, 0, 1, ac_tables=ac_tables[1:2], restart=restart),
        Scan([0], 6, 63, 0, 2, ac_tables=ac_tables[0:1], restart=restart),
        Scan([0], 1, 63, 2, 1, ac_tables=ac_tables[0:1], restart=restart),
        Scan([0, 1, 2], 0, 0, 1, 0, dc_tables, restart=restart),
        Scan([2], 1, 63, 1, 0, ac_tables=ac_tables[2:3], restart=restart),
        Scan([1], 1, 63, 1, 0, ac_tables=ac_tables[1:2], restart=restart),
        Scan([0], 1, 63, 1, 0, ac_tables=ac_tables[0:1], restart=restart),
    ]


def _segment(code, body):
    return bytes([0xFF, code]) + (len(body) + 2).to_bytes(2, "big") + body


def jpeg_file(frame, qtables, scans, segments):
    """Complete progressive JPEG file: scans with (ecs, tables) segments."""
    out = bytearray(b"\xff\xd8")
    out += _segment(0xE0, b"JFIF\x00\x01\x01\x00\x00\x01\x00\x01\x00\x00")
    for index in sorted(set(frame.qtables)):
        table = qtables[index]
        out += _segment(0xDB, bytes([index]) + bytes(table[ZIGZAG[k]] for k in range(64)))
    body = bytearray([8])
    body += frame.height.to_bytes(2, "big") + frame.width.to_bytes(2, "big")
    body.append(frame.components)
    for c, (h, v) in enumerate(frame.sampling):
        body += bytes([c + 1, (h << 4) | v, frame.qtables[c]])
    out += _segment(0xC2, bytes(body))
    for scan, (ecs, tables) in zip(scans, segments):
        for (kind, index), table in sorted(tables.items()):
            klass = 0 if kind == "dc" else 1
            out += _segment(0xC4, bytes([(klass << 4) | index]) + table.segment())
        out += _segment(0xDD, scan.restart.to_bytes(2, "big"))
        body = bytearray([len(scan.components)])
        for slot, c in enumerate(scan.components):
            body += bytes([c + 1, (scan.dc_tables[slot] << 4) | scan.ac_tables[slot]])
        body += bytes([scan.ss, scan.se, (scan.ah << 4) | scan.al])
        out += _segment(0xDA, bytes(body))
        out += ecs
    out += b"\xff\xd9"
    return bytes(out)
