"""Test case builder: runs the model along the program it writes."""

import os

from . import registers as reg
from .decoder import decode_scan
from .encoder import jpeg_file
from .frame import Store
from .output import beat_line, pixel_beats

NONE_INDEX = (1 << 64) - 1


class Case:
    def __init__(self, name, base, store_bytes, seed):
        self.name = name
        self.program = reg.Program()
        self.store = Store(base, store_bytes)
        self.store.fill_pattern(seed)
        self.store_init = self.store.words()
        self.packets = []
        self.packet_kinds = []
        self.stats = []
        self.pixels = []
        self.results = []
        self.clean_scans = []
        self.dc_tables = [None] * 4
        self.ac_tables = [None] * 4
        self.frame = None
        self.rate_pairs = {}
        self.program.read(reg.ID, reg.ID_VALUE)
        self.program.write(reg.IRQ_ENABLE, 1)

    def set_frame(self, frame, qtables):
        """Start a frame. A case may decode several, and only the last one
        has an output pass."""
        self.frame = frame
        self.qtables = qtables
        self.clean_scans = []
        self.program.frame(frame)

    def clear(self):
        self.store.clear(self.frame)
        self.program.run(reg.CLEAR, reg.status(reg.CLEAR))

    def scan(self, scan, tables, packet, expect_cause=None):
        """Decode one packet; returns the model's scan result."""
        self.program.scan(self.frame, scan, tables)
        for (kind, index), table in tables.items():
            if kind == "dc":
                self.dc_tables[index] = table
            else:
                self.ac_tables[index] = table
        result = decode_scan(self.frame, scan, self.dc_tables, self.ac_tables, packet, self.store)
        if expect_cause is not None and result.cause != expect_cause:
            raise ValueError("%s: scan %d ended with cause %d (%s), expected %d" % (
                self.name, len(self.packets), result.cause, result.detail, expect_cause))
        self.program.run(reg.SCAN, reg.status(reg.SCAN, result.cause))
        self.program.read(reg.BLOCKS, result.blocks)
        if result.cause == 0:
            self.clean_scans.append((scan, (bytes(packet), tables)))
        self.packets.append(bytes(packet))
        self.packet_kinds.append(scan.kind())
        self.results.append(result)
        for symbols, corrections in zip(result.symbols, result.corrections):
            self.stats.append((symbols << 8) | corrections)
        return result

    def output(self):
        for index in sorted(set(self.frame.qtables)):
            self.program.quant(index, self.qtables[index])
        self.pixels += pixel_beats(self.frame, self.store, self.qtables)
        self.program.run(reg.OUTPUT, reg.status(reg.OUTPUT))

    def jpeg(self):
        """The frame's scans that ended without error, as a JPEG file."""
        scans = [scan for scan, segment in self.clean_scans]
        segments = [segment for scan, segment in self.clean_scans]
        return jpeg_file(self.frame, self.qtables, scans, segments)

    def rate_pair(self, kind, short, long):
        """Mark two packets of one scan type whose scans differ only by extra
        blocks in the middle, for the bench's rate figures."""
        if self.packet_kinds[short] != kind or self.packet_kinds[long] != kind:
            raise ValueError("%s: packets %d and %d are not both %s scans" % (self.name, short, long, kind))
        self.rate_pairs[kind] = (short, long)

    def shape_pair(self, shape, short, long):
        """Mark a rate pair of the rates case: a shape number of the bench's
        own list, and two packets of one scan type."""
        if self.packet_kinds[short] != self.packet_kinds[long]:
            raise ValueError("%s: packets %d and %d differ in scan type" % (self.name, short, long))
        if not hasattr(self, "shape_pairs"):
            self.shape_pairs = []
        self.shape_pairs.append((shape, short, long))

    def write(self, folder):
        self.program.end()
        os.makedirs(folder, exist_ok=True)
        stream = [format(byte, "02x") for packet in self.packets for byte in packet]
        layout = [
            self.store.base,
            len(self.store.memory) // 16,
            len(self.pixels),
            len(self.packets),
            self.frame.block_count(),
        ]
        for kind in ("ac_first", "ac_refine", "dc_refine"):
            layout += self.rate_pairs.get(kind, (NONE_INDEX, NONE_INDEX))
        files = {
            "program.hex": self.program.lines(),
            "stream.hex": stream,
            "packets.hex": [format(len(packet), "08x") for packet in self.packets],
            "stats.hex": [format(value, "04x") for value in self.stats],
            "layout.hex": [format(value, "016x") for value in layout],
            "store_init.hex": self.store_init,
            "store_expect.hex": self.store.words(),
            "pixels.hex": [beat_line(beat) for beat in self.pixels],
        }
        if hasattr(self, "shape_pairs"):
            pairs = [len(self.shape_pairs)]
            for pair in self.shape_pairs:
                pairs += pair
            files["pairs.hex"] = [format(value, "08x") for value in pairs]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
