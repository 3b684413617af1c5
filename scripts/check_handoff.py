#!/usr/bin/env python3
"""The hand-off views' pins against the routed netlist's ports."""

import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_LAYER = "M9"


def netlist_ports(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit(f"check_handoff: no module {top} in {path}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                              module.group(1), re.MULTILINE)
    for direction, msb, lsb, names in declarations:
        for name in (part.strip() for part in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_pins(path, top):
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"check_handoff: no macro {top} in {path}")
    signals = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, set(re.findall(r"LAYER\s+(\S+)", body)))
            continue
        signals[name] = DIRECTIONS.get(direction.group(1), "") if direction else ""
    return signals, supplies


def liberty_pins(path, top):
    with open(path) as file:
        text = file.read()
    cell = text.find(f'cell ("{top}")')
    if cell < 0:
        cell = text.find(f"cell ({top})")
    if cell < 0:
        sys.exit(f"check_handoff: no cell {top} in {path}")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;',
                             text[cell:], re.MULTILINE):
        pins[match.group(1)] = match.group(2)
    return pins


def pin_order_names(path):
    names = set()
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[0])
    return names


def compare(label, expected, found):
    faults = []
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{label}: port {name} missing")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{label}: {name} is no port of the netlist")
    if isinstance(found, dict):
        for name in sorted(set(expected) & set(found)):
            if found[name] != expected[name]:
                faults.append(f"{label}: {name} is {found[name] or 'without direction'}, the netlist has {expected[name]}")
    return faults


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: check_handoff.py TOP NETLIST.v ABSTRACT.lef PINS VIEW.lib..")
    top, netlist, lef, pin_order = sys.argv[1:5]
    ports = netlist_ports(netlist, top)
    if not ports:
        sys.exit(f"check_handoff: {netlist} gives {top} no ports")

    faults = []
    signals, supplies = lef_pins(lef, top)
    faults += compare(lef, ports, signals)
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found, layers = supplies.get(name, ("", set()))
        if found != use:
            faults.append(f"{lef}: no {use} pin {name}")
        elif layers != {SUPPLY_LAYER}:
            faults.append(f"{lef}: {name} on {' '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
    faults += compare(pin_order, ports, pin_order_names(pin_order))
    for library in sys.argv[5:]:
        faults += compare(library, ports, liberty_pins(library, top))

    for fault in faults[:40]:
        print(f"check_handoff: {fault}")
    if len(faults) > 40:
        print(f"check_handoff: and {len(faults) - 40} more")
    views = 3 + len(sys.argv[5:])
    if faults:
        print(f"check_handoff: FAIL, {len(faults)} faults over {views} views")
        sys.exit(1)
    print(f"check_handoff: PASS, {len(ports)} ports in the netlist, the abstract, the pin order and {views - 3} timing views")


if __name__ == "__main__":
    main()
