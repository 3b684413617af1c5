"""Canonical Huffman tables in the register form of the decoder."""


class HuffmanTable:
    def __init__(self, counts, values):
        if len(counts) != 16:
            raise ValueError("16 code lengths expected")
        if sum(counts) != len(values):
            raise ValueError("counts and values disagree")
        self.counts = list(counts)
        self.values = list(values)
        self.codes = {}
        self.mincode = [0] * 16
        self.below = [0] * 16
        code = 0
        index = 0
        for length in range(1, 17):
            count = self.counts[length - 1]
            self.below[length - 1] = index
            if count:
                self.mincode[length - 1] = code
            for _ in range(count):
                self.codes[self.values[index]] = (code, length)
                code += 1
                index += 1
            if code > (1 << length):
                raise ValueError("code space overflow")
            code <<= 1
        for value, (code, length) in self.codes.items():
            if code == (1 << length) - 1:
                raise ValueError("all-ones code in table")

    def justified(self, length):
        return (self.mincode[length - 1] << (16 - length)) & 0xFFFF

    def encode(self, value):
        return self.codes[value]

    def lookup(self, window):
        """Decode the top 16 bits of the window as the hardware does.

        Returns (length, value), or (length, None) for an invalid code, where
        length is the winning length (0 when no length wins).
        """
        winner = 0
        for length in range(1, 17):
            if self.counts[length - 1] and self.justified(length) <= window:
                winner = length
        if winner == 0:
            return 0, None
        offset = (window >> (16 - winner)) - self.mincode[winner - 1]
        if offset >= self.counts[winner - 1]:
            return winner, None
        return winner, self.values[self.below[winner - 1] + offset]

    def segment(self):
        """Table body of a DHT segment: 16 counts then the values."""
        return bytes(self.counts) + bytes(self.values)


def optimal_table(frequencies):
    """Code lengths limited to 16 bits, as in T.81 Annex K.2.

    frequencies maps symbol values (0 to 255) to counts; symbols with a zero
    count get no code. One code point is reserved so that no code is all ones.
    """
    freq = [0] * 257
    for symbol, count in frequencies.items():
        freq[symbol] = count
    freq[256] = 1
    codesize = [0] * 257
    others = [-1] * 257

    while True:
        c1 = -1
        best = None
        for i in range(257):
            if freq[i] and (best is None or freq[i] <= best):
                best = freq[i]
                c1 = i
        c2 = -1
        best = None
        for i in range(257):
            if freq[i] and i != c1 and (best is None or freq[i] <= best):
                best = freq[i]
                c2 = i
        if c2 < 0:
            break
        freq[c1] += freq[c2]
        freq[c2] = 0
        codesize[c1] += 1
        while others[c1] >= 0:
            c1 = others[c1]
            codesize[c1] += 1
        others[c1] = c2
        codesize[c2] += 1
        while others[c2] >= 0:
            c2 = others[c2]
            codesize[c2] += 1

    bits = [0] * 33
    for i in range(257):
        if codesize[i]:
            bits[codesize[i]] += 1

    # limit code lengths to 16 bits
    i = 32
    while i > 16:
        while bits[i] > 0:
            j = i - 2
            while bits[j] == 0:
                j -= 1
            bits[i] -= 2
            bits[i - 1] += 1
            bits[j + 1] += 2
            bits[j] -= 1
        i -= 1

    # drop the reserved code point
    i = 16
    while bits[i] == 0:
        i -= 1
    bits[i] -= 1

    values = []
    for size in range(1, 33):
        for symbol in range(256):
            if codesize[symbol] == size:
                values.append(symbol)
    return HuffmanTable(bits[1:17], values)
