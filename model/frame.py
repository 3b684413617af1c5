"""Frame geometry, the coefficient store and scan block order."""

GREY = 0
YUV420 = 1
YUV422 = 2
YUV444 = 3

SAMPLING = {
    GREY: [(1, 1)],
    YUV420: [(2, 2), (1, 1), (1, 1)],
    YUV422: [(2, 1), (1, 1), (1, 1)],
    YUV444: [(1, 1), (1, 1), (1, 1)],
}

BLOCK_BYTES = 128


def ceil_div(a, b):
    return -(-a // b)


class Frame:
    def __init__(self, fmt, width, height, base, qtables=(0, 1, 1), gap_blocks=1):
        self.format = fmt
        self.width = width
        self.height = height
        self.sampling = SAMPLING[fmt]
        self.components = len(self.sampling)
        self.hmax = max(h for h, v in self.sampling)
        self.vmax = max(v for h, v in self.sampling)
        self.mcu_width = 8 * self.hmax
        self.mcu_height = 8 * self.vmax
        self.mcu_cols = ceil_div(width, self.mcu_width)
        self.mcu_rows = ceil_div(height, self.mcu_height)
        self.qtables = list(qtables[:self.components])
        self.stride = []
        self.block_rows = []
        self.real_cols = []
        self.real_rows = []
        self.base = []
        address = base
        for h, v in self.sampling:
            self.stride.append(self.mcu_cols * h)
            self.block_rows.append(self.mcu_rows * v)
            self.real_cols.append(ceil_div(ceil_div(width * h, self.hmax), 8))
            self.real_rows.append(ceil_div(ceil_div(height * v, self.vmax), 8))
            self.base.append(address)
            address += (self.stride[-1] * self.block_rows[-1] + gap_blocks) * BLOCK_BYTES
        self.store_base = base
        self.store_bytes = address - base

    def block_address(self, component, bx, by):
        return self.base[component] + (by * self.stride[component] + bx) * BLOCK_BYTES

    def block_count(self):
        return sum(self.stride[c] * self.block_rows[c] for c in range(self.components))

    def output_blocks(self):
        """(component, bx, by) in output pass order."""
        order = []
        for my in range(self.mcu_rows):
            for mx in range(self.mcu_cols):
                for c, (h, v) in enumerate(self.sampling):
                    for bv in range(v):
                        for bh in range(h):
                            order.append((c, mx * h + bh, my * v + bv))
        return order


class Scan:
    """One scan: components (frame indices), tables, band, restart interval."""

    def __init__(self, components, ss, se, ah, al, dc_tables=None, ac_tables=None,
                 restart=0):
        self.components = list(components)
        self.ss = ss
        self.se = se
        self.ah = ah
        self.al = al
        self.dc_tables = list(dc_tables) if dc_tables else [0] * len(components)
        self.ac_tables = list(ac_tables) if ac_tables else [0] * len(components)
        self.restart = restart

    @property
    def is_dc(self):
        return self.ss == 0

    def kind(self):
        if self.ss == 0:
            return "dc_refine" if self.ah else "dc_first"
        return "ac_refine" if self.ah else "ac_first"

    def size(self, frame):
        """SCAN_SIZE columns and rows in scan MCUs."""
        if len(self.components) > 1:
            return frame.mcu_cols, frame.mcu_rows
        c = self.components[0]
        return frame.real_cols[c], frame.real_rows[c]

    def mcus(self, frame):
        """Scan MCUs in order, each a list of (slot, component, bx, by)."""
        cols, rows = self.size(frame)
        order = []
        for my in range(rows):
            for mx in range(cols):
                if len(self.components) == 1:
                    c = self.components[0]
                    order.append([(0, c, mx, my)])
                    continue
                mcu = []
                for slot, c in enumerate(self.components):
                    h, v = frame.sampling[c]
                    for bv in range(v):
                        for bh in range(h):
                            mcu.append((slot, c, mx * h + bh, my * v + bv))
                order.append(mcu)
        return order


class Store:
    """Coefficient store: a byte image of DRAM from the store base."""

    def __init__(self, base, size):
        self.base = base
        self.memory = bytearray(size)

    def fill_pattern(self, seed):
        state = seed & 0xFFFFFFFF or 1
        for i in range(len(self.memory)):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            self.memory[i] = (state & 0xFF) | 0x01

    def read_block(self, address):
        offset = address - self.base
        block = []
        for k in range(64):
            raw = self.memory[offset + 2 * k] | (self.memory[offset + 2 * k + 1] << 8)
            block.append(raw - 0x10000 if raw & 0x8000 else raw)
        return block

    def write_coefficients(self, address, block, indices):
        offset = address - self.base
        for k in indices:
            raw = block[k] & 0xFFFF
            self.memory[offset + 2 * k] = raw & 0xFF
            self.memory[offset + 2 * k + 1] = raw >> 8

    def clear(self, frame):
        for c in range(frame.components):
            start = frame.base[c] - self.base
            length = frame.stride[c] * frame.block_rows[c] * BLOCK_BYTES
            self.memory[start:start + length] = bytes(length)

    def words(self):
        """128-bit words from the base, as 32 hex digits each."""
        lines = []
        for offset in range(0, len(self.memory), 16):
            lines.append(self.memory[offset:offset + 16][::-1].hex())
        return lines
