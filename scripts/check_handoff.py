#!/usr/bin/env python3
"""The hand-off views' pins against the routed netlist's ports."""

import argparse
import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
SUPPLY_LAYER = "M9"
PIN_LAYERS = {"M4", "M6"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYER = "M8"
CLOCKS_AND_RESETS = {"clk", "reg_clk", "rst_n"}
INTERFACES = ["m_axi", "bs", "pix", "reg", "scan"]
EAST_PORTS = ("pix_", "scan_out")
SRAM_PREFIX = "fakeram"


def interface_of(name):
    if name in CLOCKS_AND_RESETS:
        return "clock_reset"
    for prefix in INTERFACES:
        if name.startswith(prefix + "_"):
            return prefix
    return ""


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


def netlist_macros(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    counts = {}
    for master in re.findall(r"^\s*(" + SRAM_PREFIX + r"\w*)\s", module.group(1), re.MULTILINE):
        counts[master] = counts.get(master, 0) + 1
    return counts


def rects(body):
    """(layer, x1, y1, x2, y2) of every RECT in a LEF PORT or OBS body."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *(float(value) for value in words[1:5])))
    return found


def lef_macro(path, top):
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"check_handoff: no macro {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        sys.exit(f"check_handoff: {path} gives {top} no SIZE")
    signals = {}
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, set(re.findall(r"LAYER\s+(\S+)", pin)))
            continue
        signals[name] = (DIRECTIONS.get(direction.group(1), "") if direction else "", rects(pin))
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    return (float(size.group(1)), float(size.group(2))), signals, supplies, \
        rects(obstructions.group(1)) if obstructions else []


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def check_abstract(path, ports, outline, signals, supplies, obstructions):
    faults = compare(path, ports, {name: direction for name, (direction, _) in signals.items()})
    width, height = outline
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found, layers = supplies.get(name, ("", set()))
        if found != use:
            faults.append(f"{path}: no {use} pin {name}")
        elif layers != {SUPPLY_LAYER}:
            faults.append(f"{path}: {name} on {' '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")

    # Each signal pin on a pin layer at the west or east edge, and clear of
    # every obstruction on its layer, so that the chip can reach it.
    sides = {}
    covered = {}
    for name, (_, shapes) in sorted(signals.items()):
        if len(shapes) != 1:
            faults.append(f"{path}: {name} has {len(shapes)} shapes, not one")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        side = "west" if x1 <= 0.0 else "east" if x2 >= width else ""
        if not side:
            faults.append(f"{path}: {name} touches neither the west nor the east edge")
        if layer not in PIN_LAYERS:
            faults.append(f"{path}: {name} on {layer}, not on {' or '.join(sorted(PIN_LAYERS))}")
        sides[name] = (side, layer)
        if any(obstruction[0] == layer and overlap(shapes[0][1:], obstruction[1:]) for obstruction in obstructions):
            covered.setdefault(layer, []).append(name)
    for layer, names in sorted(covered.items()):
        faults.append(f"{path}: {len(names)} pins on {layer} lie under an obstruction, {' '.join(names[:3])} first")

    # M1 to M7 blocked over the core, M8 where the straps run
    core = (1.0, 1.0, width - 1.0, height - 1.0)
    for layer in BLOCKED_LAYERS:
        if not any(shape[0] == layer and shape[1] <= core[0] and shape[2] <= core[1] and shape[3] >= core[2]
                   and shape[4] >= core[3] for shape in obstructions):
            faults.append(f"{path}: {layer} is not obstructed over the core")
    if not any(shape[0] == STRAP_LAYER for shape in obstructions):
        faults.append(f"{path}: no obstruction on {STRAP_LAYER}")
    return faults, sides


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


def spef_ports(path, top):
    """Ports of the SPEF's *PORTS section, read up to its first net."""
    names = {}
    ports = {}
    section = None
    design = None
    nets = 0
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets += 1
                break
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports[names.get(words[0], words[0])] = SPEF_DIRECTIONS.get(words[1], words[1])
    faults = []
    if design != top:
        faults.append(f"{path}: design {design}, not {top}")
    if not nets:
        faults.append(f"{path}: no net after the ports")
    return ports, faults


def check_pin_order(path, ports, sides):
    faults = []
    pins = {}
    order = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                faults.append(f"{path}:{number}: {len(words)} fields, not 6 (pin edge layer x_um y_um interface)")
                continue
            name, edge, layer, x, y, interface = words
            pins[name] = words
            order.append((edge, float(y), name))
            if interface != interface_of(name):
                faults.append(f"{path}: {name} in interface {interface}, its name gives "
                              f"{interface_of(name) or 'none'}")
            expected_edge = "east" if name.startswith(EAST_PORTS) else "west"
            if edge != expected_edge:
                faults.append(f"{path}: {name} on the {edge} edge, the floorplan puts it on the {expected_edge}")
            if name in sides and sides[name] != (edge, layer):
                faults.append(f"{path}: {name} {edge} on {layer}, the abstract has {sides[name][0]} "
                              f"on {sides[name][1]}")
    faults += compare(path, ports, set(pins))
    expected = sorted(order, key=lambda pin: (["west", "east"].index(pin[0]) if pin[0] in ("west", "east") else 2,
                                              pin[1]))
    if [pin[2] for pin in order] != [pin[2] for pin in expected]:
        faults.append(f"{path}: pins are not listed west then east, from south to north")
    return faults


def check_gds(path, top, macros):
    try:
        import klayout.db as db
    except ImportError:
        return [f"{path}: the klayout module is missing, so the layout can't be read"], []
    layout = db.Layout()
    layout.read(path)
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        return [f"{path}: top cells {' '.join(cells)}, not {top} alone"], []
    faults = []
    notes = []
    counts = {}
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name.startswith(SRAM_PREFIX):
            counts[name] = counts.get(name, 0) + instance.size()
    for master in sorted(set(macros) | set(counts)):
        if counts.get(master, 0) != macros.get(master, 0):
            faults.append(f"{path}: {counts.get(master, 0)} instances of {master}, the netlist has "
                          f"{macros.get(master, 0)}")
            continue
        cell = layout.cell(master)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        notes.append(f"{master} x{counts[master]}: " +
                     ("an empty cell" if cell.is_empty() else f"{shapes} shapes, {len(list(cell.each_inst()))} "
                      "instances"))
    empty = [layout.cell(index).name for index in layout.top_cell().called_cells()
             if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(SRAM_PREFIX)]
    if empty:
        faults.append(f"{path}: no layout for {' '.join(sorted(empty)[:10])}")
    return faults, notes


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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("abstract")
    parser.add_argument("pin_order")
    parser.add_argument("libraries", nargs="*", metavar="view.lib")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--gds")
    arguments = parser.parse_args()
    top = arguments.top

    ports = netlist_ports(arguments.netlist, top)
    if not ports:
        sys.exit(f"check_handoff: {arguments.netlist} gives {top} no ports")
    unassigned = [name for name in ports if not interface_of(name)]
    if unassigned:
        sys.exit(f"check_handoff: ports in no interface: {' '.join(sorted(unassigned)[:10])}")

    faults, sides = check_abstract(arguments.abstract, ports, *lef_macro(arguments.abstract, top))
    faults += check_pin_order(arguments.pin_order, ports, sides)
    for library in arguments.libraries:
        faults += compare(library, ports, liberty_pins(library, top))
    for spef in arguments.spef:
        found, spef_faults = spef_ports(spef, top)
        faults += spef_faults + compare(spef, ports, found)
    notes = []
    if arguments.gds:
        gds_faults, notes = check_gds(arguments.gds, top, netlist_macros(arguments.netlist, top))
        faults += gds_faults

    for note in notes:
        print(f"check_handoff: {arguments.gds}: {note}")
    for fault in faults[:40]:
        print(f"check_handoff: {fault}")
    if len(faults) > 40:
        print(f"check_handoff: and {len(faults) - 40} more")
    views = 2 + len(arguments.libraries) + len(arguments.spef) + bool(arguments.gds)
    if faults:
        print(f"check_handoff: FAIL, {len(faults)} faults over {views} views")
        sys.exit(1)
    print(f"check_handoff: PASS, {len(ports)} ports in the netlist, the abstract, the pin order, "
          f"{len(arguments.libraries)} timing views and {len(arguments.spef)} parasitics file"
          f"{'' if len(arguments.spef) == 1 else 's'}" + (", and the layout's SRAMs" if arguments.gds else ""))


if __name__ == "__main__":
    main()
