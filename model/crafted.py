"""Coefficient blocks and Huffman tables chosen directly rather than from an image."""

import random

from .encoder import ScanEncoder, StreamSink, SymbolSink
from .huffman import HuffmanTable, optimal_table

# code counts per length (1 to 16); the last length takes the rest of the values
SHAPES = {
    # a length-1 code, then value indexes 32 to 63 spread over lengths 7 to 16
    "long_tail": {1: 1, 7: 32, 8: 3, 9: 3, 10: 3, 11: 3, 12: 3, 13: 3, 14: 3, 15: 3},
    # every length but 8
    "every_length": {1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1, 9: 1, 10: 1, 11: 1, 12: 1,
                     13: 1, 14: 1, 15: 1},
    # lengths 1 to 8 one code each
    "short_head": {1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1, 8: 1},
    # a length-1 code, then index 32 at length 8, 96 at 10 and 160 at 16
    "wide_middle": {1: 1, 8: 40, 9: 40, 10: 30, 11: 30, 12: 10},
    # 33 codes of length 6, so value index 32 has a 6-bit code
    "six_bit": {6: 33, 7: 3, 8: 3, 9: 3, 10: 3, 11: 3, 12: 3, 13: 3, 14: 3, 15: 3},
}


def shaped_table(values, shape, seed):
    """Table over the given symbol values with the counts of a named shape."""
    counts = [SHAPES[shape].get(length, 0) for length in range(1, 17)]
    counts[15] = len(values) - sum(counts)
    if counts[15] < 1:
        raise ValueError("%s needs more than %d values" % (shape, len(values)))
    ordered = sorted(values)
    random.Random(seed).shuffle(ordered)
    return HuffmanTable(counts, ordered)


def symbol_values(frame, scan, coefficients):
    """Distinct symbol values of one scan's single AC table."""
    sink = SymbolSink()
    ScanEncoder(frame, scan, coefficients, sink).run()
    values = set()
    for counts in sink.frequencies.values():
        values |= set(counts)
    return sorted(values)


def coefficient(rng, size, al):
    """A value whose magnitude above bit al has the given size."""
    magnitude = rng.randrange(1 << (size - 1), 1 << size)
    value = (magnitude << al) | rng.randrange(1 << al)
    return value if rng.randrange(2) else -value


def symbol_blocks(rng, low, high, al):
    """Bands low..high holding every (R, S) for R = 0 to 15 and S = 1 to 10, and
    ZRL runs, packed into as few blocks as fit."""
    items = [(run, size) for size in range(1, 11) for run in range(16)]
    items += [(16 + run, rng.randrange(1, 11)) for run in range(0, 16, 3)]
    items = [item for item in items if item[0] < high - low + 1]
    rng.shuffle(items)
    items.sort(key=lambda item: -item[0])
    blocks = []
    for run, size in items:
        for block in blocks:
            if block["next"] + run <= high:
                break
        else:
            block = {"next": low, "values": {}}
            blocks.append(block)
        position = block["next"] + run
        block["values"][position] = coefficient(rng, size, al)
        block["next"] = position + 1
    return [block["values"] for block in blocks]


def beat_coverage_blocks(rng, low, high, al):
    """Bands whose first and last nonzero coefficients are each alone in their
    beat, so that every k in low..high is once the first and once the last."""
    beats = sorted({k >> 3 for k in range(low, high + 1)})
    inside = {beat: [k for k in range(8 * beat, 8 * beat + 8) if low <= k <= high]
              for beat in beats}

    def value():
        return coefficient(rng, rng.randrange(1, 11), al)

    blocks = []

    # first and last at one coefficient
    for k in inside[beats[0]] + inside[beats[-1]]:
        blocks.append({k: value()})

    # first in one middle beat, last in the next
    middle = beats[1:-1]
    for beat, following in zip(middle, middle[1:]):
        for first, last in zip(inside[beat], inside[following]):
            blocks.append({first: value(), last: value()})

    # the remaining middle firsts and lasts, partnered in the outer beats
    if middle:
        for first in inside[middle[-1]]:
            blocks.append({first: value(), rng.choice(inside[beats[-1]]): value()})
        for last in inside[middle[0]]:
            blocks.append({rng.choice(inside[beats[0]]): value(), last: value()})
    return blocks


def beat_coverage(blocks, low, high, al):
    """(k, role, parity) for every block whose band's first or last nonzero
    coefficient is alone in its beat; blocks are in scan order."""
    found = set()
    for index, block in enumerate(blocks):
        nonzero = [k for k in range(low, high + 1) if abs(block[k]) >> al]
        if not nonzero:
            continue
        for role, k in (("first", nonzero[0]), ("last", nonzero[-1])):
            if [j for j in nonzero if j >> 3 == k >> 3] == [k]:
                found.add((k, role, index % 2))
    return found


def interleave(even, odd, empty):
    """Two lists alternated, so the first keeps even scan positions."""
    out = []
    for index in range(max(len(even), len(odd))):
        out.append(even[index] if index < len(even) else empty)
        out.append(odd[index] if index < len(odd) else empty)
    return out


def runs_between(separators, empties):
    """Separator bands with runs of empty bands between them."""
    out = []
    for count in empties:
        out += [{}] * count
        out.append(separators.pop() if separators else {})
    return out


def dc_sizes(rng, count, al, sizes=range(12)):
    """DC values whose first-scan differences cycle through the given sizes;
    each step goes towards zero, so the values stay within 11 bits."""
    values = []
    previous = 0
    for index in range(count):
        size = sizes[index % len(sizes)]
        if size:
            if previous >= 0:
                previous -= rng.randrange(1 << (size - 1), min(1 << size, previous + 1025))
            else:
                previous += rng.randrange(1 << (size - 1), min(1 << size, 1024 - previous))
        values.append((previous << al) | rng.randrange(1 << al))
    return values


class BlockEobEncoder(ScanEncoder):
    """AC first coding in which every block that ends before Se sends its own
    EOB, never a run over several blocks."""

    def ac_first(self, block, slot):
        super().ac_first(block, slot)
        self.emit_eobrun()


def encode_block_eobs(frame, scan, coefficients, tables=None):
    """encode_scan with BlockEobEncoder; returns the segment and its tables."""
    if tables is None:
        sink = SymbolSink()
        BlockEobEncoder(frame, scan, coefficients, sink).run()
        tables = {key: optimal_table(counts) for key, counts in sink.frequencies.items()}
    sink = StreamSink(tables)
    BlockEobEncoder(frame, scan, coefficients, sink).run()
    return bytes(sink.writer.data), tables
