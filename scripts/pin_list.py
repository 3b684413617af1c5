#!/usr/bin/env python3
"""Signal pins of a placed DEF, one a line: name, direction, layer, the
shape's corners relative to the pin's place, and that place, in database
units, sorted by place.

Usage:
    pin_list.py LAYOUT.def              print the list
    pin_list.py LAYOUT.def REFERENCE    exit 1 unless the list equals REFERENCE
"""

import re
import sys

PIN = re.compile(
    r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)\s*$\s*"
    r"\+ PORT\s*$\s*\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$\s*"
    r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
    re.MULTILINE,
)


def pins(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise SystemExit("pin_list: %s has no PINS section" % path)
    lines = []
    for match in PIN.finditer(section.group(2)):
        name, direction, use, layer, x0, y0, x1, y1, x, y, orient = match.groups()
        if use != "SIGNAL":
            continue
        lines.append((int(x), int(y), "%s %s %s %s %s %s %s %s %s %s" % (name, direction, layer, x0, y0, x1, y1, x, y, orient)))
    signal_count = len(re.findall(r"\+ USE SIGNAL", section.group(2)))
    if signal_count != len(lines):
        raise SystemExit("pin_list: %s has %d signal pins, %d read" % (path, signal_count, len(lines)))
    return [entry[2] for entry in sorted(lines)]


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    found = pins(argv[1])
    if len(argv) == 2:
        print("# Signal pins of the layout: name, direction, layer, shape corners relative to the place, place (DEF units), orientation.")
        print("# Written by scripts/pin_list.py.")
        print("\n".join(found))
        return 0
    with open(argv[2]) as handle:
        expected = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if found == expected:
        print("pin_list: %d signal pins of %s equal %s" % (len(found), argv[1], argv[2]))
        return 0
    missing = [line for line in expected if line not in set(found)]
    extra = [line for line in found if line not in set(expected)]
    print("pin_list: FAIL, %s differs from %s: %d pins missing or moved, %d new or moved"
          % (argv[1], argv[2], len(missing), len(extra)))
    for line in missing[:5]:
        print("  expected: " + line)
    for line in extra[:5]:
        print("  found:    " + line)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
