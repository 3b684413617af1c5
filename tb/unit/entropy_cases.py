#!/usr/bin/env python3
"""Scan cases for the entropy decoder unit testbench, checked against the reference model."""

import random
import sys
from pathlib import Path

DC_BITS = [0, 1, 5, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0]
DC_VALUES = list(range(12))
DC_CHROMA_BITS = [0, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0]



# Huffman tables

def optimal_lengths(frequencies):
    """Code lengths as in T.81 K.2, limited to 16, all-ones code reserved."""
    freq = dict(frequencies)
    symbols = sorted(freq)
    freq[256] = 1
    size = {s: 0 for s in freq}
    others = {s: None for s in freq}
    while True:
        live = [s for s in freq if freq[s] > 0]
        if len(live) < 2:
            break
        live.sort(key=lambda s: (freq[s], -s))
        v1 = live[0]
        v2 = live[1]
        freq[v1] += freq[v2]
        freq[v2] = 0
        size[v1] += 1
        while others[v1] is not None:
            v1 = others[v1]
            size[v1] += 1
        others[v1] = v2
        size[v2] += 1
        while others[v2] is not None:
            v2 = others[v2]
            size[v2] += 1
    bits = [0] * 33
    for s in size:
        if size[s]:
            bits[size[s]] += 1
    for i in range(32, 16, -1):
        while bits[i] > 0:
            j = i - 2
            while bits[j] == 0:
                j -= 1
            bits[i] -= 2
            bits[i - 1] += 1
            bits[j + 1] += 2
            bits[j] -= 1
    i = 16
    while bits[i] == 0:
        i -= 1
    bits[i] -= 1
    order = sorted(symbols, key=lambda s: (size[s], s))
    return bits[1:17], order


class Table:
    def __init__(self, bits, values):
        self.bits = list(bits)
        self.values = list(values)
        self.codes = {}
        self.mincode = [0] * 16
        self.below = [0] * 16
        code = 0
        k = 0
        for length in range(1, 17):
            self.mincode[length - 1] = code << (16 - length)
            self.below[length - 1] = k
            for _ in range(self.bits[length - 1]):
                self.codes[self.values[k]] = (code, length)
                code += 1
                k += 1
            code <<= 1

    def decode(self, window):
        """Longest length with codes and mincode <= window, as the spec.

        Returns the winning length (0 if none) and the value, None if invalid.
        """
        best = 0
        for length in range(1, 17):
            if self.bits[length - 1] and self.mincode[length - 1] <= window:
                best = length
        if best == 0:
            return 0, None
        offset = (window >> (16 - best)) - (self.mincode[best - 1] >> (16 - best))
        if offset >= self.bits[best - 1]:
            return best, None
        return best, self.values[self.below[best - 1] + offset]


def table_from_symbols(symbols):
    frequencies = {}
    for s in symbols:
        frequencies[s] = frequencies.get(s, 0) + 1
    if not frequencies:
        frequencies[0] = 1
    bits, order = optimal_lengths(frequencies)
    return Table(bits, order)


# bit writer

class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.n = 0

    def bits(self, value, count):
        for i in range(count - 1, -1, -1):
            self.acc = (self.acc << 1) | ((value >> i) & 1)
            self.n += 1
            if self.n == 8:
                self.out.append(self.acc)
                if self.acc == 0xFF:
                    self.out.append(0x00)
                self.acc = 0
                self.n = 0

    def pad(self):
        if self.n:
            self.bits((1 << (8 - self.n)) - 1, 8 - self.n)

    def marker(self, code):
        self.pad()
        self.out += bytes([0xFF, code])


def nbits(value):
    return abs(value).bit_length()


# encoders, after libjpeg's progressive Huffman encoder

class Encoder:
    def __init__(self, scan, blocks, coefs):
        self.scan = scan
        self.blocks = blocks
        self.coefs = coefs
        self.symbols = {t: [] for t in range(8)}

    def run(self, tables, writer):
        """First pass with tables=None collects symbols."""
        scan = self.scan
        self.tables = tables
        self.w = writer
        self.eobrun = 0
        self.be = []
        pred = [0, 0, 0]
        mcus = 0
        restarts = 0
        for n, (comp, mcu_last) in enumerate(self.blocks):
            block = self.coefs[n]
            if scan['kind'] == 'dcf':
                temp = block[0] >> scan['al']
                diff = temp - pred[comp]
                pred[comp] = temp
                self.dc_first(diff, scan['dc_table'][comp])
            elif scan['kind'] == 'dcr':
                self.emit_bits((block[0] >> scan['al']) & 1, 1)
            elif scan['kind'] == 'acf':
                self.ac_first(block)
            else:
                self.ac_refine(block)
            last = n == len(self.blocks) - 1
            if mcu_last:
                mcus += 1
                if scan['restart'] and mcus == scan['restart'] and not last:
                    self.flush_eobrun()
                    if writer is not None:
                        writer.marker(0xD0 + (restarts & 7))
                    restarts += 1
                    mcus = 0
                    pred = [0, 0, 0]
        self.flush_eobrun()
        if writer is not None:
            writer.pad()

    def emit_symbol(self, table, value):
        if self.w is None:
            self.symbols[table].append(value)
        else:
            code, length = self.tables[table].codes[value]
            self.w.bits(code, length)

    def emit_bits(self, value, count):
        if self.w is not None and count:
            self.w.bits(value & ((1 << count) - 1), count)

    def dc_first(self, diff, table):
        size = nbits(diff)
        self.emit_symbol(table, size)
        if size:
            self.emit_bits(diff if diff >= 0 else diff - 1, size)

    def ac_table(self):
        return 4 + self.scan['ac_table']

    def flush_eobrun(self):
        if self.eobrun > 0:
            size = self.eobrun.bit_length() - 1
            self.emit_symbol(self.ac_table(), size << 4)
            self.emit_bits(self.eobrun, size)
            self.eobrun = 0
            for bit in self.be:
                self.emit_bits(bit, 1)
            self.be = []

    def ac_first(self, block):
        scan = self.scan
        al = scan['al']
        r = 0
        for k in range(scan['ss'], scan['se'] + 1):
            temp = block[k]
            if temp == 0:
                r += 1
                continue
            if temp < 0:
                temp = (-temp) >> al
                temp2 = ~temp
            else:
                temp >>= al
                temp2 = temp
            if temp == 0:
                r += 1
                continue
            self.flush_eobrun()
            while r > 15:
                self.emit_symbol(self.ac_table(), 0xF0)
                r -= 16
            size = nbits(temp)
            self.emit_symbol(self.ac_table(), (r << 4) + size)
            self.emit_bits(temp2, size)
            r = 0
        if r > 0:
            self.eobrun += 1
            if self.eobrun == 0x7FFF:
                self.flush_eobrun()

    def ac_refine(self, block):
        scan = self.scan
        al = scan['al']
        absolute = {}
        eob = 0
        for k in range(scan['ss'], scan['se'] + 1):
            absolute[k] = abs(block[k]) >> al
            if absolute[k] == 1:
                eob = k
        r = 0
        br = []
        for k in range(scan['ss'], scan['se'] + 1):
            temp = absolute[k]
            if temp == 0:
                r += 1
                continue
            while r > 15 and k <= eob:
                self.flush_eobrun()
                self.emit_symbol(self.ac_table(), 0xF0)
                r -= 16
                for bit in br:
                    self.emit_bits(bit, 1)
                br = []
            if temp > 1:
                br.append(temp & 1)
                continue
            self.flush_eobrun()
            self.emit_symbol(self.ac_table(), (r << 4) + 1)
            self.emit_bits(0 if block[k] < 0 else 1, 1)
            for bit in br:
                self.emit_bits(bit, 1)
            br = []
            r = 0
        if r > 0 or br:
            self.eobrun += 1
            self.be += br
            if self.eobrun == 0x7FFF or len(self.be) > 937:
                self.flush_eobrun()


# reference decoder, written from the specification

class DataEnd(Exception):
    def __init__(self, cause):
        self.cause = cause


class Reader:
    def __init__(self, segments):
        self.segments = segments
        self.seg = 0
        self.pos = 0

    def available(self):
        return len(self.segments[self.seg][0]) * 8 - self.pos

    def peek(self, count):
        data = self.segments[self.seg][0]
        value = 0
        for i in range(count):
            p = self.pos + i
            bit = 1
            if p < len(data) * 8:
                bit = (data[p >> 3] >> (7 - (p & 7))) & 1
            value = (value << 1) | bit
        return value

    def take(self, count):
        if count > self.available():
            raise DataEnd(1)
        value = self.peek(count)
        self.pos += count
        return value

    def restart(self, index):
        end = self.segments[self.seg][1]
        if end != ('rst', index):
            raise DataEnd(2)
        self.seg += 1
        self.pos = 0


def split_segments(data, keep_last_marker=True):
    """Unstuffed data segments, each with what ended it."""
    segments = []
    current = bytearray()
    i = 0
    pending = False
    while i < len(data):
        b = data[i]
        if pending:
            pending = False
            if b == 0x00:
                current.append(0xFF)
            elif b == 0xFF:
                pending = True
            elif 0xD0 <= b <= 0xD7:
                segments.append((bytes(current), ('rst', b & 7)))
                current = bytearray()
            else:
                segments.append((bytes(current), ('marker', b)))
                return segments
        elif b == 0xFF:
            pending = True
        else:
            current.append(b)
        i += 1
    segments.append((bytes(current), ('last', 0)))
    return segments


def extend(value, size):
    if size == 0:
        return 0
    if value < (1 << (size - 1)):
        return value - (1 << size) + 1
    return value


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode_scan(scan, tables, blocks, store, data):
    """Returns the store after the scan, blocks finished, cause."""
    reader = Reader(split_segments(data))
    store = [list(b) for b in store]
    al = scan['al']
    p1 = 1 << al
    pred = [0, 0, 0]
    eobrun = 0
    mcus = 0
    restarts = 0
    finished = 0
    cause = 0

    def symbol(table):
        """A code that runs past the data end is cause 1, valid or not."""
        length, value = tables[table].decode(reader.peek(16))
        reader.take(length)
        if value is None:
            raise DataEnd(3)
        return value

    try:
        for n, (comp, mcu_last) in enumerate(blocks):
            block = list(store[n])
            kind = scan['kind']
            if kind == 'dcf':
                table = scan['dc_table'][comp]
                size = symbol(table)
                diff = extend(reader.take(size), size)
                pred[comp] = s16(pred[comp] + diff)
                block[0] = s16(pred[comp] << al)
            elif kind == 'dcr':
                if reader.take(1):
                    block[0] = s16(block[0] | p1)
            elif kind == 'acf':
                table = 4 + scan['ac_table']
                if eobrun > 0:
                    eobrun -= 1
                else:
                    k = scan['ss']
                    while k <= scan['se']:
                        rs = symbol(table)
                        r = rs >> 4
                        s = rs & 15
                        if s:
                            if k + r > scan['se']:
                                raise DataEnd(3)
                            bits = reader.take(s)
                            k += r
                            block[k] = s16(extend(bits, s) << al)
                            k += 1
                        elif r == 15:
                            if k + 15 > scan['se']:
                                raise DataEnd(3)
                            k += 16
                        else:
                            eobrun = (1 << r) + reader.take(r) - 1
                            break
            else:
                table = 4 + scan['ac_table']

                def correct(k):
                    bit = reader.take(1)
                    if bit and not (abs(block[k]) & p1):
                        block[k] = s16(block[k] + (p1 if block[k] >= 0 else -p1))

                def eob_walk(k):
                    while k <= scan['se']:
                        if block[k] != 0:
                            correct(k)
                        k += 1

                if eobrun > 0:
                    eobrun -= 1
                    eob_walk(scan['ss'])
                else:
                    k = scan['ss']
                    while k <= scan['se']:
                        rs = symbol(table)
                        r = rs >> 4
                        s = rs & 15
                        if s == 0 and r < 15:
                            eobrun = (1 << r) + reader.take(r) - 1
                            eob_walk(k)
                            break
                        if s > 1:
                            raise DataEnd(3)
                        sign = reader.take(1) if s else 0
                        target = k + r
                        while True:
                            hit = None
                            for p in range(k, min(target, scan['se']) + 1):
                                if block[p] != 0:
                                    hit = p
                                    break
                            if hit is None:
                                break
                            correct(hit)
                            k = hit + 1
                            target += 1
                        if target > scan['se']:
                            raise DataEnd(3)
                        if s:
                            block[target] = p1 if sign else -p1
                        k = target + 1
            store[n] = block
            finished += 1
            last = n == len(blocks) - 1
            if mcu_last:
                mcus += 1
                if scan['restart'] and mcus == scan['restart'] and not last:
                    reader.restart(restarts & 7)
                    restarts += 1
                    mcus = 0
                    pred = [0, 0, 0]
                    eobrun = 0
    except DataEnd as end:
        cause = end.cause
    return store, finished, cause


# case generation

def truncate(value, al):
    magnitude = abs(value) >> al << al
    return magnitude if value >= 0 else -magnitude


def block_list(rng, count, pattern):
    blocks = []
    while len(blocks) < count:
        for i, comp in enumerate(pattern):
            blocks.append((comp, i == len(pattern) - 1))
    return blocks[:count]


def random_block(rng, density, magnitude, dc_levels):
    block = [0] * 64
    for k in range(64):
        if rng.random() < density * (1.0 if k < 16 else 0.4):
            block[k] = rng.choice([-1, 1]) * rng.randint(1, magnitude)
    block[0] = rng.choice(dc_levels) if dc_levels else rng.randint(-1024, 1023)
    return block


def make_case(rng, name, kind, count, *, ss=0, se=0, ah=0, al=0, restart=0,
              pattern=(0,), density=0.3, magnitude=40, empty_rate=0.0, dc_levels=None,
              cut=None, wrong_restart=False, fill=False, insert=None, decode_as=None, ac_table=0, tail=b'\xff\xd9\x12\x34', gaps=True):
    scan = {'kind': kind, 'ss': ss, 'se': se, 'ah': ah, 'al': al, 'restart': restart,
            'dc_table': [0, 1, 1], 'ac_table': ac_table}
    blocks = block_list(rng, count, pattern)
    true = []
    for n in range(count):
        if rng.random() < empty_rate:
            b = [0] * 64
            b[0] = rng.randint(-512, 511)
        else:
            b = random_block(rng, density, magnitude, dc_levels)
        true.append(b)

    # store before the scan: band cleared for first scans, earlier bits for refinement
    band = range(ss, se + 1)
    before = []
    target = []
    for n in range(count):
        noise = [rng.randint(-3000, 3000) for _ in range(64)]
        b = list(noise)
        t = list(noise)
        for k in band:
            if ah == 0:
                b[k] = 0
                t[k] = truncate(true[n][k], al) if k else (true[n][k] >> al << al)
            else:
                b[k] = truncate(true[n][k], al + 1) if k else (true[n][k] >> (al + 1) << (al + 1))
                t[k] = truncate(true[n][k], al) if k else (true[n][k] >> al << al)
        before.append(b)
        target.append(t)

    source = []
    for n in range(count):
        s = [0] * 64
        for k in band:
            s[k] = true[n][k]
        source.append(s)

    encoder = Encoder(scan, blocks, source)
    encoder.run(None, None)
    tables = []
    for t in range(4):
        if t == 0:
            tables.append(table_from_symbols(encoder.symbols[0]) if kind == 'dcf' else Table(DC_BITS, DC_VALUES))
        elif t == 1 and kind == 'dcf':
            tables.append(table_from_symbols(encoder.symbols[1]))
        else:
            tables.append(Table(DC_CHROMA_BITS, DC_VALUES))
    for t in range(4):
        symbols = encoder.symbols[4 + t]
        if symbols:
            tables.append(table_from_symbols(symbols))
        else:
            tables.append(table_from_symbols([0x00, 0x01, 0x11, 0xF0] + [0x10 * r for r in range(15)]))
    writer = BitWriter()
    encoder.run(tables, writer)
    data = bytearray(writer.out)

    if cut is not None:
        data = data[:int(len(data) * cut)]
        tail = b''
    if fill:
        # fill bytes ahead of every restart marker
        filled = bytearray()
        for i, b in enumerate(data):
            if b == 0xFF and i + 1 < len(data) and 0xD0 <= data[i + 1] <= 0xD7:
                filled += b'\xff' * (1 + i % 3)
            filled.append(b)
        data = filled
    if insert is not None:
        position, content = insert
        position = int(len(data) * position)
        while position > 0 and data[position - 1] == 0xFF:
            position -= 1
        data[position:position] = content
    if decode_as is not None:
        scan = dict(scan, **decode_as)
    if wrong_restart:
        markers = [i for i in range(len(data) - 1) if data[i] == 0xFF and 0xD0 <= data[i + 1] <= 0xD7]
        position = markers[len(markers) // 2] + 1
        data[position] = 0xD0 + ((data[position] + 3) & 7)
    packet = bytes(data) + tail

    after, finished, cause = decode_scan(scan, tables, blocks, before, packet)
    if cut is None and not wrong_restart and insert is None and decode_as is None:
        assert cause == 0, (name, cause)
        assert finished == count
        for n in range(count):
            assert after[n] == target[n], (name, n, after[n], target[n])

    return {
        'name': name, 'scan': scan, 'tables': tables, 'blocks': blocks,
        'before': before, 'after': after, 'finished': finished, 'cause': cause,
        'packet': packet, 'gaps': gaps,
    }


def make_empty(rng, name, kind, columns, rows, count, **options):
    """A scan with no block: the packet of a scan of count blocks, to be discarded whole."""
    case = make_case(rng, name, kind, count, **options)
    case.update(blocks=[], before=[], after=[], finished=0, cause=0, size=(columns, rows))
    return case


def model_check(case):
    """Decodes the case again with the project's reference model."""
    root = Path(__file__).resolve().parents[2]
    if str(root) not in sys.path:
        sys.path.insert(0, str(root))
    from model.decoder import decode_scan as model_decode
    from model.frame import GREY, YUV420, YUV422, YUV444, Frame, Scan
    from model.huffman import HuffmanTable

    scan = case['scan']
    blocks = case['blocks']
    pattern = []
    for comp, mcu_last in blocks:
        pattern.append(comp)
        if mcu_last:
            break
    formats = {(0,): (GREY, 8, 8), (0, 0, 0, 0, 1, 2): (YUV420, 16, 16),
               (0, 0, 1, 2): (YUV422, 16, 8), (0, 1, 2): (YUV444, 8, 8)}
    fmt, width, height = formats[tuple(pattern)]
    mcus = len(blocks) // len(pattern)
    frame = Frame(fmt, width * mcus, height, 0, gap_blocks=0)
    components = sorted(set(pattern))
    model_scan = Scan(components, scan['ss'], scan['se'], scan['ah'], scan['al'],
                      dc_tables=[scan['dc_table'][c] for c in components],
                      ac_tables=[scan['ac_table']] * len(components), restart=scan['restart'])
    order = [frame.block_address(c, bx, by) for mcu in model_scan.mcus(frame) for _, c, bx, by in mcu]
    if len(order) != len(blocks):
        raise ValueError('%s: model visits %d blocks' % (case['name'], len(order)))
    number = {address: n for n, address in enumerate(order)}

    class BlockStore:
        def __init__(self, before):
            self.blocks = [list(b) for b in before]

        def read_block(self, address):
            return list(self.blocks[number[address]])

        def write_coefficients(self, address, block, indices):
            for k in indices:
                self.blocks[number[address]][k] = s16(block[k])

    tables = [HuffmanTable(t.bits, t.values) for t in case['tables']]
    store = BlockStore(case['before'])
    result = model_decode(frame, model_scan, tables[:4], tables[4:], case['packet'], store)
    if (result.blocks, result.cause) != (case['finished'], case['cause']):
        raise ValueError('%s: model finished %d with cause %d, expected %d with cause %d' % (
            case['name'], result.blocks, result.cause, case['finished'], case['cause']))
    for n in range(len(blocks)):
        if store.blocks[n] != case['after'][n]:
            raise ValueError('%s: model disagrees on block %d' % (case['name'], n))


def written_beats(case, n):
    """Beats that block n stores into its cache slot, then its DRAM range and empty flag."""
    scan = case['scan']
    band = range(scan['ss'], scan['se'] + 1)
    before = case['before'][n]
    after = case['after'][n]
    if scan['ss'] == 0:
        return 0x01, 0, 0, 0
    if scan['ah'] == 0:
        nonzero = [k // 8 for k in band if after[k] != 0]
        if not nonzero:
            return 0, 0, 0, 1
        first, last = min(nonzero), max(nonzero)
        return ((1 << (last + 1)) - 1) & ~((1 << first) - 1), first, last, 0
    # a refinement block writes the beats from the first to the last that it changes
    mask = 0
    for k in band:
        if before[k] != after[k]:
            mask |= 1 << (k // 8)
    if not mask:
        return 0, 0, 0, 1
    changed = [j for j in range(8) if mask >> j & 1]
    return mask, min(changed), max(changed), 0


def write_case(case, path):
    scan = case['scan']
    lines = []
    comps = [c for c, _ in case['blocks']]
    count = len(set(comps))
    columns, rows = case.get('size', (len(case['blocks']), 1))
    if not case['blocks']:
        count = 1
    lines.append('scan %d %d %d %d %d %d %d %d %d %d %d %d' % (
        scan['ss'], scan['se'], scan['ah'], scan['al'], count,
        scan['dc_table'][0], scan['dc_table'][1], scan['dc_table'][2], scan['ac_table'],
        scan['restart'], len(case['blocks']), 1 if case['gaps'] else 0))
    lines.append('size %d %d' % (columns, rows))
    for t, table in enumerate(case['tables']):
        for length in range(16):
            lines.append('huff %d %d %d %d %d' % (t, length, table.mincode[length],
                                                  table.bits[length], table.below[length]))
    for t in range(4):
        values = case['tables'][t].values
        for i in range(12):
            lines.append('dcval %d %d %d' % (t, i, values[i] if i < len(values) else 0))
    for i in range(256):
        word = 0
        for t in range(4):
            values = case['tables'][4 + t].values
            if i < len(values):
                word |= values[i] << (8 * t)
        lines.append('acval %d %d' % (i, word))
    for n, (comp, mcu_last) in enumerate(case['blocks']):
        lines.append('block %d %d %d' % (n, comp, 1 if mcu_last else 0))
        lines.append('before %d ' % n + ' '.join('%d' % (v & 0xFFFF) for v in case['before'][n]))
        lines.append('after %d ' % n + ' '.join('%d' % (v & 0xFFFF) for v in case['after'][n]))
        lines.append('beats %d %d %d %d %d' % ((n,) + written_beats(case, n)))
    packet = case['packet']
    for i in range(0, len(packet), 8):
        chunk = packet[i:i + 8]
        word = int.from_bytes(chunk, 'little')
        keep = (1 << len(chunk)) - 1
        last = 1 if i + 8 >= len(packet) else 0
        lines.append('beat %d %d %d' % (word >> 32, word & 0xFFFFFFFF, keep | (last << 8)))
    lines.append('result %d %d' % (case['finished'], case['cause']))
    lines.append('end')
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    cases = [
        make_case(rng, 'dc_first_420', 'dcf', 60, pattern=(0, 0, 0, 0, 1, 2), al=1),
        make_case(rng, 'dc_first_flat', 'dcf', 48, pattern=(0, 1, 2), al=2, dc_levels=[-8, 0, 8, 1000]),
        make_case(rng, 'dc_first_restart', 'dcf', 56, pattern=(0, 0, 1, 2), restart=2, fill=True),
        make_case(rng, 'dc_refine', 'dcr', 39, ah=2, al=1, pattern=(0, 1, 2), restart=3),
        make_case(rng, 'ac_first_low', 'acf', 80, ss=1, se=5, al=2, density=0.5, empty_rate=0.4),
        make_case(rng, 'ac_first_full', 'acf', 60, ss=1, se=63, al=0, density=0.5, magnitude=300, ac_table=2),
        make_case(rng, 'ac_first_runs', 'acf', 300, ss=6, se=63, al=1, empty_rate=0.97, restart=97),
        make_case(rng, 'ac_first_restart', 'acf', 70, ss=1, se=63, al=1, restart=5, density=0.3, fill=True),
        make_case(rng, 'ac_refine_low', 'acr', 80, ss=1, se=5, ah=2, al=1, density=0.6, empty_rate=0.3),
        make_case(rng, 'ac_refine_full', 'acr', 60, ss=1, se=63, ah=1, al=0, density=0.5, magnitude=20, ac_table=3),
        make_case(rng, 'ac_refine_runs', 'acr', 200, ss=6, se=63, ah=3, al=2, density=0.4,
                  magnitude=12, empty_rate=0.8, restart=50),
        make_case(rng, 'truncated', 'acf', 60, ss=1, se=63, density=0.3, cut=0.6),
        make_case(rng, 'truncated_refine', 'acr', 60, ss=1, se=63, ah=1, al=0, density=0.4, cut=0.5),
        make_case(rng, 'truncated_dc', 'dcf', 39, pattern=(0, 1, 2), cut=0.7),
        make_case(rng, 'bad_restart', 'dcf', 40, pattern=(0,), restart=4, wrong_restart=True),
        make_case(rng, 'bad_code', 'acf', 60, ss=1, se=63, density=0.3, insert=(0.4, b'\xff\x00\xff\x00\xff\x00')),
        make_case(rng, 'run_past_se', 'acf', 60, ss=1, se=63, density=0.3, decode_as={'se': 20}),
        make_case(rng, 'refine_size', 'acf', 60, ss=1, se=63, density=0.3,
                  decode_as={'kind': 'acr', 'ah': 1}),
        make_case(rng, 'early_marker', 'dcf', 60, pattern=(0, 1, 2), restart=6, insert=(0.5, b'\xff\xd9')),
        make_case(rng, 'rate_dc_first', 'dcf', 300, pattern=(0, 0, 0, 0, 1, 2), gaps=False),
        make_case(rng, 'rate_dc_refine', 'dcr', 300, ah=1, al=0, pattern=(0, 0, 0, 0, 1, 2), gaps=False),
        make_case(rng, 'rate_ac_first', 'acf', 300, ss=1, se=63, density=0.6, magnitude=60, gaps=False),
        make_case(rng, 'rate_ac_refine', 'acr', 200, ss=1, se=63, ah=1, al=0, density=0.9,
                  magnitude=30, gaps=False),
    ]
    cases += [
        make_empty(rng, 'empty_dc_first', 'dcf', 0, 4, 1, pattern=(0,), tail=b''),
        make_empty(rng, 'empty_dc_refine', 'dcr', 6, 0, 40, ah=1, al=0, pattern=(0, 1, 2)),
        make_empty(rng, 'empty_ac_first', 'acf', 0, 0, 60, ss=1, se=63, density=0.4),
        make_empty(rng, 'empty_ac_refine', 'acr', 0, 3, 60, ss=1, se=63, ah=1, al=0, density=0.5),
    ]
    names = []
    for case in cases:
        if case['blocks']:
            model_check(case)
        write_case(case, out / (case['name'] + '.case'))
        names.append(case['name'])
        packet = case['packet']
        straddle = sum(1 for i in range(7, len(packet) - 1, 8) if packet[i] == 0xFF)
        print('%-20s blocks %4d finished %4d cause %d bytes %6d 0xFF at beat end %d' % (
            case['name'], len(case['blocks']), case['finished'], case['cause'], len(packet), straddle))
    (out / 'cases.txt').write_text('\n'.join(names) + '\n')


if __name__ == '__main__':
    main()
