#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist (.v) or a DEF, at most 32%."""

import re
import sys
from collections import Counter

SLVT_LIMIT_PERCENT = 32.0
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters_in_verilog(text):
    return re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.MULTILINE)


def masters_in_def(text):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not components:
        sys.exit("check_vt_mix: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.MULTILINE)


def units_in_def(text):
    """(unit, master) of each component: the first level of its name, or
    'top' for cells that the layout added outside the units."""
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    pairs = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.MULTILINE)
    return [(name.split(".", 1)[0] if "." in name else "top", master) for name, master in pairs]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_mix.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    with open(path) as file:
        text = file.read()
    masters = masters_in_def(text) if path.endswith(".def") else masters_in_verilog(text)

    flavours = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL_ONLY):
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"check_vt_mix: no standard cells in {path}")

    slvt_percent = 100.0 * flavours["SL"] / cells
    print(f"FIGURE std_cells {cells}")
    for flavour, name in (("SL", "slvt"), ("L", "lvt"), ("R", "rvt")):
        print(f"FIGURE {name}_cells {flavours[flavour]}")
    print(f"FIGURE slvt_percent {slvt_percent:.1f}")
    if path.endswith(".def"):
        by_unit = {}
        for unit, master in units_in_def(text):
            match = CELL.match(master)
            if match and not match.group(1).startswith(PHYSICAL_ONLY):
                total, slvt = by_unit.get(unit, (0, 0))
                by_unit[unit] = (total + 1, slvt + (match.group(2) == "SL"))
        for unit, (total, slvt) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
            if total >= 100:
                print(f"SLVT by unit: {unit} {slvt} of {total} cells, {100.0 * slvt / total:.1f}%")
    if slvt_percent > SLVT_LIMIT_PERCENT:
        print(f"check_vt_mix: FAIL, SLVT {slvt_percent:.1f}% of cells, above {SLVT_LIMIT_PERCENT:.0f}%")
        sys.exit(1)
    print("check_vt_mix: PASS")


if __name__ == "__main__":
    main()
