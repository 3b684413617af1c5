"""Entropy-coded segment writer and the front end's reader."""

END_NONE = 0
END_RESTART = 1
END_MARKER = 2
END_LAST = 3


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.count = 0

    def put(self, value, length):
        for shift in range(length - 1, -1, -1):
            self.accumulator = (self.accumulator << 1) | ((value >> shift) & 1)
            self.count += 1
            if self.count == 8:
                self._emit(self.accumulator)
                self.accumulator = 0
                self.count = 0

    def _emit(self, byte):
        self.data.append(byte)
        if byte == 0xFF:
            self.data.append(0x00)

    def flush(self):
        """Pad the last byte with ones."""
        if self.count:
            self.put((1 << (8 - self.count)) - 1, 8 - self.count)

    def marker(self, code):
        self.flush()
        self.data += bytes([0xFF, code])


class Segment:
    """Unstuffed data of a packet up to its first marker or end.

    origin[i] is the packet byte index of data byte i. end_kind tells what
    ended the data, rst_index the m of an RSTm, resume the packet index just
    after the marker.
    """

    def __init__(self, packet, start):
        self.data = bytearray()
        self.origin = []
        position = start
        self.end_kind = END_LAST
        self.rst_index = 0
        self.resume = len(packet)
        while position < len(packet):
            byte = packet[position]
            if byte != 0xFF:
                self.data.append(byte)
                self.origin.append(position)
                position += 1
                continue
            if position + 1 >= len(packet):
                # a lone 0xFF closing the packet is an unfinished marker
                break
            following = packet[position + 1]
            if following == 0x00:
                self.data.append(0xFF)
                self.origin.append(position)
                position += 2
            elif following == 0xFF:
                position += 1
            else:
                if 0xD0 <= following <= 0xD7:
                    self.end_kind = END_RESTART
                    self.rst_index = following - 0xD0
                else:
                    self.end_kind = END_MARKER
                self.resume = position + 2
                break
        self.bits = len(self.data) * 8


class DataEnd(Exception):
    pass


class BitReader:
    """Bit window over a packet; bits beyond the data end read as ones."""

    def __init__(self, packet):
        self.packet = bytes(packet)
        self.segment = Segment(self.packet, 0)
        self.position = 0

    def available(self):
        return self.segment.bits - self.position

    def peek(self, length):
        value = 0
        for i in range(length):
            bit_index = self.position + i
            if bit_index < self.segment.bits:
                bit = (self.segment.data[bit_index >> 3] >> (7 - (bit_index & 7))) & 1
            else:
                bit = 1
            value = (value << 1) | bit
        return value

    def byte_index(self):
        """Packet byte that holds the next bit."""
        index = self.position >> 3
        if index < len(self.segment.origin):
            return self.segment.origin[index]
        return None

    def take(self, length):
        if length > self.available():
            raise DataEnd()
        value = self.peek(length)
        self.position += length
        return value

    def restart(self):
        """Drop the bits before the data end and step over an RSTm.

        Returns the end kind and index found; the caller checks them.
        """
        kind = self.segment.end_kind
        index = self.segment.rst_index
        if kind == END_RESTART:
            self.segment = Segment(self.packet, self.segment.resume)
            self.position = 0
        return kind, index
