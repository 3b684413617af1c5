#!/usr/bin/env python3
"""Writes the 1 GHz grade's design description from design.json.

The 1 GHz speed grade (specification, Speed grades) signs off the same RTL,
bench and layout as the 900 MHz grade, so its description differs from
design.json in the core clock alone: period and target 1.0 ns, so that the
bench runs at 1.0 ns. Usage:

    scripts/grade_design.py            write design_1ghz.json
    scripts/grade_design.py --check F  exit 1 unless F equals what it would write
"""

import json
import sys

SOURCE = "design.json"
TARGET = "design_1ghz.json"
CORE_CLOCK = "clk"
PERIOD_NS = 1.0


def graded():
    with open(SOURCE) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit("grade_design: %s has %d entries for %s" % (SOURCE, len(clocks), CORE_CLOCK))
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main(argv):
    text = graded()
    if len(argv) == 3 and argv[1] == "--check":
        try:
            with open(argv[2]) as handle:
                present = handle.read()
        except OSError as error:
            print("grade_design: %s" % error)
            return 1
        if present != text:
            print("grade_design: %s differs from %s with the core clock at %.1f ns; run scripts/grade_design.py"
                  % (argv[2], SOURCE, PERIOD_NS))
            return 1
        print("grade_design: %s is design.json with the core clock at %.1f ns" % (argv[2], PERIOD_NS))
        return 0
    if len(argv) != 1:
        print(__doc__)
        return 2
    with open(TARGET, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
