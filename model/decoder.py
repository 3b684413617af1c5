"""Scan decoder with the block's semantics, on the coefficient store."""

from .bitstream import BitReader, DataEnd, END_RESTART

CAUSE_NONE = 0
CAUSE_DATA_END = 1
CAUSE_RESTART = 2
CAUSE_BAD_CODE = 3


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def extend(bits, size):
    if size == 0:
        return 0
    if bits < (1 << (size - 1)):
        return bits - (1 << size) + 1
    return bits


class SegmentError(Exception):
    def __init__(self, cause, detail):
        super().__init__(detail)
        self.cause = cause
        self.detail = detail


class BlockWrite:
    """One block's fetch and write-back.

    fetch is the (first, last) beat range read before decoding, or None; the
    write sends beats first..last with strobes for indices, or nothing when
    first is None.
    """

    def __init__(self, address, fetch, first, last, indices):
        self.address = address
        self.fetch = fetch
        self.first = first
        self.last = last
        self.indices = indices

    @property
    def empty(self):
        return self.first is None


class ScanResult:
    def __init__(self, packet_length):
        self.blocks = 0
        self.cause = CAUSE_NONE
        self.detail = ""
        self.writes = []
        self.eob_runs = []
        self.symbols = [0] * packet_length
        self.corrections = [0] * packet_length


class ScanDecoder:
    def __init__(self, frame, scan, dc_tables, ac_tables, packet, store):
        self.frame = frame
        self.scan = scan
        self.dc_tables = dc_tables
        self.ac_tables = ac_tables
        self.reader = BitReader(packet)
        self.store = store
        self.result = ScanResult(len(packet))

    # bit access

    def bits(self, length, what):
        try:
            return self.reader.take(length)
        except DataEnd:
            raise SegmentError(CAUSE_DATA_END, what)

    def symbol(self, table):
        window = self.reader.peek(16)
        start = self.reader.byte_index()
        length, value = table.lookup(window)
        if length > self.reader.available():
            if value is None:
                raise SegmentError(CAUSE_DATA_END, "invalid code at data end")
            raise SegmentError(CAUSE_DATA_END, "code")
        if value is None:
            raise SegmentError(CAUSE_BAD_CODE, "invalid code")
        self.reader.take(length)
        self.result.symbols[start] += 1
        return value

    def correction(self):
        start = self.reader.byte_index()
        bit = self.bits(1, "correction bit")
        self.result.corrections[start] += 1
        return bit

    # scan types

    def dc_first(self, block, slot):
        size = self.symbol(self.dc_tables[self.scan.dc_tables[slot]])
        difference = extend(self.bits(size, "extra bits"), size) if size else 0
        self.predictor[slot] += difference
        block[0] = s16(self.predictor[slot] << self.scan.al)
        return [0]

    def dc_refine(self, block, slot):
        if self.bits(1, "refinement bit"):
            block[0] = s16(block[0] | (1 << self.scan.al))
        return [0]

    def ac_first(self, block, slot):
        scan = self.scan
        for k in range(scan.ss, scan.se + 1):
            block[k] = 0
        if self.eobrun:
            self.eobrun -= 1
            return []
        table = self.ac_tables[scan.ac_tables[slot]]
        nonzero = []
        k = scan.ss
        while k <= scan.se:
            rs = self.symbol(table)
            run = rs >> 4
            size = rs & 15
            if size == 0:
                if run < 15:
                    extra = self.bits(run, "extra bits") if run else 0
                    self.eobrun = (1 << run) + extra - 1
                    self.result.eob_runs.append(self.eobrun + 1)
                    break
                if k + 15 > scan.se:
                    raise SegmentError(CAUSE_BAD_CODE, "zero run past Se")
                k += 16
                continue
            k += run
            if k > scan.se:
                raise SegmentError(CAUSE_BAD_CODE, "run past Se")
            value = extend(self.bits(size, "extra bits"), size)
            block[k] = s16(value << scan.al)
            nonzero.append(k)
            k += 1
        return nonzero

    def refine_passed(self, block, k):
        bit = self.correction()
        magnitude = abs(block[k])
        step = 1 << self.scan.al
        if bit and not magnitude & step:
            block[k] = s16(block[k] + step if block[k] > 0 else block[k] - step)

    def ac_refine(self, block, slot):
        scan = self.scan
        k = scan.ss
        if not self.eobrun:
            table = self.ac_tables[scan.ac_tables[slot]]
            while k <= scan.se:
                rs = self.symbol(table)
                run = rs >> 4
                size = rs & 15
                value = 0
                if size == 0:
                    if run < 15:
                        extra = self.bits(run, "extra bits") if run else 0
                        self.eobrun = (1 << run) + extra
                        self.result.eob_runs.append(self.eobrun)
                        break
                elif size == 1:
                    sign = self.bits(1, "sign bit")
                    value = (1 << scan.al) if sign else -(1 << scan.al)
                else:
                    raise SegmentError(CAUSE_BAD_CODE, "refinement size above 1")
                while True:
                    if k > scan.se:
                        raise SegmentError(CAUSE_BAD_CODE, "run past Se")
                    if block[k] != 0:
                        self.refine_passed(block, k)
                    else:
                        if run == 0:
                            break
                        run -= 1
                    k += 1
                if value:
                    block[k] = s16(value)
                k += 1
        if self.eobrun:
            while k <= scan.se:
                if block[k] != 0:
                    self.refine_passed(block, k)
                k += 1
            self.eobrun -= 1
        return None

    # scan walk

    def run(self):
        frame = self.frame
        scan = self.scan
        kind = scan.kind()
        decode = getattr(self, kind)
        self.predictor = [0] * len(scan.components)
        self.eobrun = 0
        restarts = 0
        if scan.is_dc:
            band = [0]
        else:
            band = list(range(scan.ss, scan.se + 1))
        fetch = {"dc_refine": (0, 0), "ac_refine": (scan.ss >> 3, scan.se >> 3)}.get(kind)
        mcus = scan.mcus(frame)
        try:
            for index, mcu in enumerate(mcus):
                if scan.restart and index and index % scan.restart == 0:
                    end_kind, rst_index = self.reader.restart()
                    if end_kind != END_RESTART or rst_index != restarts % 8:
                        raise SegmentError(CAUSE_RESTART, "restart marker")
                    restarts += 1
                    self.predictor = [0] * len(scan.components)
                    self.eobrun = 0
                for slot, component, bx, by in mcu:
                    address = frame.block_address(component, bx, by)
                    block = self.store.read_block(address)
                    nonzero = decode(block, slot)
                    if kind == "ac_first":
                        if nonzero:
                            first = min(nonzero) >> 3
                            last = max(nonzero) >> 3
                        else:
                            first = last = None
                    elif kind == "ac_refine":
                        first = scan.ss >> 3
                        last = scan.se >> 3
                    else:
                        first = last = 0
                    if first is None:
                        indices = []
                    else:
                        indices = [k for k in band if first <= k >> 3 <= last]
                    self.store.write_coefficients(address, block, indices)
                    self.result.writes.append(BlockWrite(address, fetch, first, last, indices))
                    self.result.blocks += 1
        except SegmentError as error:
            self.result.cause = error.cause
            self.result.detail = error.detail
        return self.result


def decode_scan(frame, scan, dc_tables, ac_tables, packet, store):
    return ScanDecoder(frame, scan, dc_tables, ac_tables, packet, store).run()
