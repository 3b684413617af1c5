#!/usr/bin/env python3
"""Writes the [power] feed points of signoff/parts/jdec_block.toml, which both
speed grades' configurations include, from the bump map.

Each rail's bumps stand on a 50 um grid over the block (specification, Power
grid): rows at y = 30 and 80 um, VDD at x = 25 + 50i and VSS at x = 50 + 50i
inside the die. A bump lands on a 16 um square pad, which joins the M9 strap
of its net running under the pad's centre over the pad's whole height, so
each bump feeds the strap at five points 3.5 um apart along it.
"""

import sys

DIE_WIDTH = 423.36
PITCH = 50.0
ROWS = (30.0, 80.0)
FIRST = {"VDD": 25.0, "VSS": 50.0}
STRAP_OFFSET = 0.036
ALONG = (-7.0, -3.5, 0.0, 3.5, 7.0)


def points(net):
    result = []
    x = FIRST[net]
    while x < DIE_WIDTH:
        for row in ROWS:
            for step in ALONG:
                result.append((x + STRAP_OFFSET, row + step))
        x += PITCH
    return result


def block():
    lines = ["# Written by scripts/bump_sources.py; edit that script, not these lines.", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ['  ["M9", %.3f, %.1f]' % point for point in points(net)]
        lines.append("sources.%s = [" % net)
        lines.append(",\n".join(entries))
        lines.append("]")
    return "\n".join(lines) + "\n"


# With a configuration file named, the block in it must equal the script's.
def check(path):
    with open(path) as config:
        text = config.read()
    expected = block()
    start = text.find(expected.splitlines()[0])
    if start < 0:
        print("bump sources: %s has no block written by this script" % path)
        return 1
    if text[start:start + len(expected)] != expected:
        print("bump sources: %s differs from the bump map" % path)
        return 1
    print("bump sources: %s matches the bump map" % path)
    return 0


def main():
    if len(sys.argv) > 1:
        sys.exit(check(sys.argv[1]))
    sys.stdout.write(block())


if __name__ == "__main__":
    main()
