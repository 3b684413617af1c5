"""Register map and the bench's command words."""

ID = 0x000
CTRL = 0x002
STATUS = 0x003
IRQ_STATUS = 0x004
IRQ_ENABLE = 0x005
BLOCKS = 0x006
FRAME_SIZE = 0x008
FRAME_MCUS = 0x009
FRAME_FORMAT = 0x00A
COMP_BASE_LO = 0x010
COMP_BASE_HI = 0x011
COMP_STRIDE = 0x012
SCAN_COMP = 0x020
SCAN_BAND = 0x021
SCAN_SIZE = 0x022
SCAN_RESTART = 0x023
DC_VALUES = 0x030
QUANT = 0x040
HUFF_CODE = 0x080
AC_VALUES = 0x100

ID_VALUE = 0x4A444543

CLEAR = 1
SCAN = 2
OUTPUT = 4

OP_CODE = {CLEAR: 1, SCAN: 2, OUTPUT: 3}


def status(ctrl, cause=0):
    value = 0x2 | (OP_CODE[ctrl] << 5)
    if cause:
        value |= 0x4 | (cause << 8)
    return value


class Program:
    def __init__(self):
        self.words = []
        self.ac_values = [[None] * 4 for _ in range(256)]

    def write(self, address, data):
        self.words.append((1 << 60) | (address << 32) | (data & 0xFFFFFFFF))

    def read(self, address, expected):
        self.words.append((2 << 60) | (address << 32) | (expected & 0xFFFFFFFF))

    def run(self, ctrl, expected_status):
        self.words.append((3 << 60) | (ctrl << 32) | expected_status)

    def write_checked(self, address, data):
        self.write(address, data)
        self.read(address, data)

    def ac_value(self, index, table, value):
        """Write one AC value and read back the four tables' values at its index.

        The value memory is not cleared by reset, so the first write of an
        index is preceded by zero writes to the lanes no table has set yet.
        """
        lanes = self.ac_values[index]
        for other in range(4):
            if other != table and lanes[other] is None:
                self.write(AC_VALUES + index, other << 8)
                lanes[other] = 0
        lanes[table] = value
        self.write(AC_VALUES + index, value | (table << 8))
        self.read(AC_VALUES + index, sum(lane << (8 * t) for t, lane in enumerate(lanes)))

    def end(self):
        self.words.append(0)

    def lines(self):
        return [format(word, "016x") for word in self.words]

    def frame(self, frame):
        self.write(FRAME_SIZE, frame.width | (frame.height << 16))
        self.write(FRAME_MCUS, frame.mcu_cols | (frame.mcu_rows << 16))
        fmt = frame.format
        for c, table in enumerate(frame.qtables):
            fmt |= table << (4 + 2 * c)
        self.write(FRAME_FORMAT, fmt)
        for c in range(frame.components):
            self.write(COMP_BASE_LO + 3 * c, frame.base[c] & 0xFFFFFF80)
            self.write(COMP_BASE_HI + 3 * c, (frame.base[c] >> 32) & 0xFF)
            self.write(COMP_STRIDE + 3 * c, frame.stride[c])

    def huffman(self, ac, index, table):
        for length in range(1, 17):
            count = table.counts[length - 1]
            code = table.justified(length) if count else 0
            self.write_checked(HUFF_CODE + 64 * ac + 16 * index + length - 1, code | (count << 16))
        if ac:
            for i, value in enumerate(table.values):
                self.ac_value(i, index, value)
        else:
            values = table.values + [0] * (12 - len(table.values))
            low = 0
            for i in range(8):
                low |= values[i] << (4 * i)
            high = 0
            for i in range(4):
                high |= values[8 + i] << (4 * i)
            self.write_checked(DC_VALUES + 2 * index, low)
            self.write_checked(DC_VALUES + 2 * index + 1, high)

    def scan(self, frame, scan, tables):
        for (kind, index), table in sorted(tables.items()):
            self.huffman(kind == "ac", index, table)
        value = len(scan.components) << 24
        for slot, c in enumerate(scan.components):
            field = c | (scan.dc_tables[slot] << 2) | (scan.ac_tables[slot] << 4)
            value |= field << (8 * slot)
        self.write(SCAN_COMP, value)
        self.write(SCAN_BAND, scan.ss | (scan.se << 8) | (scan.ah << 16) | (scan.al << 20))
        cols, rows = scan.size(frame)
        self.write(SCAN_SIZE, cols | (rows << 16))
        self.write(SCAN_RESTART, scan.restart)

    def quant(self, index, table):
        for u in range(8):
            for half in range(2):
                value = 0
                for i in range(4):
                    value |= table[8 * (4 * half + i) + u] << (8 * i)
                self.write_checked(QUANT + 16 * index + 2 * u + half, value)
