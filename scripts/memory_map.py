#!/usr/bin/env python3
"""Table of the SRAM macros of a placed or routed DEF, for the memory map."""

import argparse
import re
import sys

# instance path: macro, unit, memory
EXPECTED = {
    "u_entropy.u_values.u_macro": (
        "fakeram7_256x32", "entropy decoder", "AC Huffman values"),
    "u_dequant.u_quant_low.u_macro": (
        "fakeram_32x46", "dequantizer", "quantization tables, rows 0 to 3"),
    "u_dequant.u_quant_high.u_macro": (
        "fakeram_32x46", "dequantizer", "quantization tables, rows 4 to 7"),
    "u_mcubuf.g_buffer[0].u_sram.u_macro": (
        "fakeram7_128x64", "MCU buffer", "ping-pong buffer 0"),
    "u_mcubuf.g_buffer[1].u_sram.u_macro": (
        "fakeram7_128x64", "MCU buffer", "ping-pong buffer 1"),
    "u_upsample.g_line[0].u_line.u_macro": (
        "fakeram_256x64", "upsampler", "Cb line buffer"),
    "u_upsample.g_line[1].u_line.u_macro": (
        "fakeram_256x64", "upsampler", "Cr line buffer"),
}
for group in range(4):
    EXPECTED[f"u_ccache.g_group[{group}].u_group.u_low.u_macro"] = (
        "fakeram_256x64", "coefficient cache", f"bank group {group}, bits 63:0")
    EXPECTED[f"u_ccache.g_group[{group}].u_group.u_high.u_macro"] = (
        "fakeram_256x64", "coefficient cache", f"bank group {group}, bits 127:64")

MACRO_MASTER = re.compile(r"^fakeram")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
SECTION = re.compile(r"^COMPONENTS (\d+) ;$")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ .*?)?) ;$")
OPTION = re.compile(
    r" \+ (?:SOURCE (?:NETLIST|DIST|USER|TIMING)"
    r"|(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)"
    r"|UNPLACED|WEIGHT \d+)")

BEGIN_MARK = ".. begin macro table"
END_MARK = ".. end macro table"


def read_macros(path):
    """Macros of the COMPONENTS section, and what kept it from being read."""
    problems = []
    units = None
    declared = None
    count = 0
    macros = {}
    with open(path) as design:
        for number, line in enumerate(design, 1):
            text = line.strip()
            if declared is None:
                match = UNITS.match(text)
                if match:
                    units = int(match.group(1))
                match = SECTION.match(text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == "END COMPONENTS":
                break
            match = COMPONENT.match(text)
            options = match.group(3) if match else ""
            placements = OPTION.findall(options)
            if not match or OPTION.sub("", options):
                problems.append(f"line {number}: unparsed COMPONENTS line: {text[:120]}")
                continue
            count += 1
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            if not MACRO_MASTER.match(master):
                continue
            placed = [entry for entry in placements if entry[0]]
            if len(placed) != 1:
                problems.append(f"line {number}: macro {name} is not placed")
                continue
            status, x, y, orientation = placed[0]
            macros[name] = (master, int(x), int(y), orientation, status)
        else:
            problems.append("no END COMPONENTS" if declared is not None else "no COMPONENTS section")
    if units is None:
        problems.append("no UNITS DISTANCE MICRONS line")
    if declared is not None and count != declared:
        problems.append(f"COMPONENTS declares {declared} components, {count} read")
    return units, macros, problems


def check(macros):
    problems = []
    if len(macros) != len(EXPECTED):
        problems.append(f"{len(macros)} macros, expected {len(EXPECTED)}")
    for name in sorted(EXPECTED.keys() - macros.keys()):
        problems.append(f"missing macro {name}")
    for name in sorted(macros.keys() - EXPECTED.keys()):
        problems.append(f"unexpected macro {name} ({macros[name][0]})")
    for name in sorted(EXPECTED.keys() & macros.keys()):
        if macros[name][0] != EXPECTED[name][0]:
            problems.append(f"{name} is {macros[name][0]}, expected {EXPECTED[name][0]}")
    return problems


def table(units, macros):
    header = ("instance", "macro", "x (um)", "y (um)", "orient.", "unit", "memory")
    rows = []
    for name, (master, x, y, orientation, _) in sorted(macros.items(), key=lambda item: item[1][1:3]):
        unit, memory = EXPECTED[name][1:]
        rows.append((name, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation, unit, memory))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# The table goes between the two marker comments of the document.
def update(path, text):
    with open(path) as document:
        content = document.read()
    begin = content.find(BEGIN_MARK)
    end = content.find(END_MARK)
    if begin < 0 or end < begin:
        return f"{path} has no '{BEGIN_MARK}' ... '{END_MARK}' block"
    begin = content.index("\n", begin) + 1
    with open(path, "w") as document:
        document.write(content[:begin] + "\n" + text + "\n" + content[end:])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--update", metavar="RST", help="write the table into this document")
    arguments = parser.parse_args()

    units, macros, problems = read_macros(arguments.def_file)
    problems += check(macros)
    if problems:
        for problem in problems:
            print(f"memory map: {arguments.def_file}: {problem}", file=sys.stderr)
        print("memory map: FAIL", file=sys.stderr)
        sys.exit(1)

    text = table(units, macros)
    if arguments.update:
        problem = update(arguments.update, text)
        if problem:
            print(f"memory map: {problem}", file=sys.stderr)
            sys.exit(1)
        print(f"memory map: {len(macros)} macros written to {arguments.update}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
