#!/usr/bin/env python3
"""The block's timing models against the routed netlist's timing, port by port."""

import argparse
import re
import subprocess
import sys

INTERFACES = [("m_axi", "AXI4 manager"), ("bs", "bitstream input"), ("pix", "pixel output"), ("reg", "register port")]


class Fault(Exception):
    pass


# Liberty: groups, simple and complex attributes

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.DOTALL)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Fault(f"Liberty: unread text at {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif symbol:
            yield ("symbol", symbol)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("symbol", "}"):
                return group
            name = value
            kind, value = take()
            if value == ":":
                words = []
                while stream[position][1] != ";":
                    words.append(take()[1])
                take()
                group.attributes[name] = " ".join(words)
            elif value == "(":
                arguments = []
                while stream[position][1] != ")":
                    word = take()[1]
                    if word not in (",", "\\"):
                        arguments.append(word)
                take()
                if stream[position][1] == "{":
                    take()
                    group.groups.append(body(Group(name, arguments)))
                else:
                    if stream[position][1] == ";":
                        take()
                    group.attributes[name] = arguments
            else:
                raise Fault(f"Liberty: {name} followed by {value!r}")

    kind, name = take()
    if take()[1] != "(":
        raise Fault("Liberty: no library group")
    arguments = []
    while stream[position][1] != ")":
        arguments.append(take()[1])
    take()
    take()
    return body(Group(name, arguments))


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


class Table:
    """An NLDM table with its template's variables, looked up as the timer does."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            values = group.attributes.get(f"index_{axis}")
            if values is None and template is not None:
                values = template.attributes.get(f"index_{axis}")
            variable = template.attributes.get(f"variable_{axis}") if template is not None else None
            if values is None or variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(values)))
        rows = group.attributes.get("values")
        if rows is None:
            raise Fault(f"Liberty: table {group.kind} without values")
        rows = [numbers(row) for row in rows]
        self.values = rows if len(self.indices) == 2 else [sum(rows, [])]
        if len(self.indices) == 1:
            self.indices = [[0.0]] + self.indices
            self.variables = [""] + self.variables

    def lookup(self, conditions):
        points = [conditions.get(variable, 0.0) for variable in self.variables]
        if len(points) != 2:
            raise Fault("Liberty: only one- and two-axis tables are read")
        first, second = self.indices
        row = segment(first, points[0])
        column = segment(second, points[1])

        def at(i, j):
            return self.values[i][j]

        def along(axis, index, value):
            if len(axis) == 1:
                return 0.0, index
            return (value - axis[index]) / (axis[index + 1] - axis[index]), index

        weight_row, i = along(first, row, points[0])
        weight_column, j = along(second, column, points[1])
        i1 = i + (1 if len(first) > 1 else 0)
        j1 = j + (1 if len(second) > 1 else 0)
        return ((1 - weight_row) * (1 - weight_column) * at(i, j) + (1 - weight_row) * weight_column * at(i, j1)
                + weight_row * (1 - weight_column) * at(i1, j) + weight_row * weight_column * at(i1, j1))


def segment(axis, value):
    """Index of the segment that holds value, or the end segment beyond the axis."""
    if len(axis) == 1:
        return 0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index
    return len(axis) - 2


class Model:
    def __init__(self, path, top):
        with open(path) as file:
            library = parse_liberty(file.read())
        if library.attributes.get("time_unit") not in ("1ps", "1 ps"):
            raise Fault(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
        if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
            raise Fault(f"{path}: load unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
        self.path = path
        self.templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
        cells = [group for group in library.children("cell") if group.arguments == [top]]
        if len(cells) != 1:
            raise Fault(f"{path}: no cell {top}")
        self.pins = {}
        for pin in cells[0].children("pin") + [bit for bus in cells[0].children("bus") for bit in bus.children("pin")]:
            self.pins[pin.arguments[0]] = pin

    def without_arcs(self):
        """Data ports without any setup or clock-to-output arc."""
        names = []
        for name, pin in self.pins.items():
            if pin.attributes.get("clock") == "true":
                continue
            types = {timing.attributes.get("timing_type", "") for timing in pin.children("timing")}
            if not types & {"setup_rising", "setup_falling", "rising_edge", "falling_edge"}:
                names.append(name)
        return sorted(names)

    def figure(self, port, clock, kind, conditions):
        """Setup (kind 'setup') or clock-to-output ('output') of a port against a clock, in ps."""
        pin = self.pins.get(port)
        if pin is None:
            raise Fault(f"{self.path}: port {port} missing")
        if kind == "output":
            # The table's load is the net's whole: the pin's own capacitance
            # and the load outside.
            conditions = dict(conditions)
            conditions["total_output_net_capacitance"] += float(pin.attributes.get("capacitance", "0"))
        values = []
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            timing_type = timing.attributes.get("timing_type", "")
            if kind == "setup" and timing_type in ("setup_rising", "setup_falling"):
                tables = ("rise_constraint", "fall_constraint")
            elif kind == "output" and timing_type in ("rising_edge", "falling_edge") \
                    and "sdf_cond" not in timing.attributes:
                # The late arcs; the early ones carry an sdf_cond.
                tables = ("cell_rise", "cell_fall")
            else:
                continue
            for table in tables:
                for group in timing.children(table):
                    values.append(Table(group, self.templates).lookup(conditions))
        if not values:
            raise Fault(f"{self.path}: {port} has no {'setup' if kind == 'setup' else 'clock-to-output'} "
                        f"arc from {clock}")
        return max(values)


def bus_ranges(names):
    """Port names with the bits of each bus gathered, as m_axi_rid[0:3]."""
    buses = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[name] = None
    gathered = []
    for bus, bits in sorted(buses.items()):
        if bits is None:
            gathered.append(bus)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            gathered.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return gathered


# Routed timing: one worst path a section

SECTION = re.compile(r"^section (nominal )?(\w+) (input|output) (\d+)$", re.MULTILINE)
MODES = (("ocv", ""), ("nominal", "nominal "))


def value_of(lines, label):
    """The time on the first line that ends in label and holds nothing else."""
    for line in lines:
        words = line.split()
        if line.strip().endswith(label) and len(words) == 1 + len(label.split()):
            return float(words[0])
    raise Fault(f"no line '{label}'")


def read_paths(text):
    """Each path of a report as a dict of its figures."""
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.MULTILINE)[1:]:
        lines = block.splitlines()
        start = re.search(r"^Startpoint: (\S+)\s*\n?\s*\((.*?)\)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\((.*?)\)", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        edges = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", block, re.MULTILINE)
        if not (start and end and slack) or len(edges) != 2:
            raise Fault("a path without start, end, slack or both clock edges")
        path = {
            "start": start.group(1), "start_kind": start.group(2),
            "end": end.group(1), "end_kind": end.group(2),
            "slack": float(slack.group(1)),
            "launch": float(edges[0][1]), "launch_clock": edges[0][2],
            "capture": float(edges[1][1]), "capture_clock": edges[1][2],
            "arrival": value_of(lines, "data arrival time"),
            "required": value_of(lines, "data required time"),
        }
        uncertainty = [line for line in lines if line.strip().endswith("clock uncertainty")]
        path["uncertainty"] = -float(uncertainty[-1].split()[0]) if uncertainty else 0.0
        external = [line for line in lines if line.strip().endswith("input external delay")]
        if external:
            path["external"] = float(external[0].split()[1])
        paths.append(path)
    return paths


def read_report(path):
    with open(path) as file:
        text = file.read()
    corner = re.match(r"corner (\w+)\n", text)
    if not corner:
        raise Fault(f"{path}: no corner line")
    sections = {}
    marks = list(SECTION.finditer(text))
    for index, mark in enumerate(marks):
        mode = "nominal" if mark.group(1) else "ocv"
        interface, direction, count = mark.group(2), mark.group(3), int(mark.group(4))
        label = f"{mark.group(1) or ''}{interface} {direction}"
        if (mode, interface, direction) in sections:
            raise Fault(f"{path}: {label} twice")
        body = text[mark.end():marks[index + 1].start() if index + 1 < len(marks) else len(text)]
        if count == 0:
            sections[(mode, interface, direction)] = None
            continue
        try:
            paths = read_paths(body)
        except Fault as fault:
            raise Fault(f"{path}: {label}: {fault}")
        if not paths:
            raise Fault(f"{path}: {label}: no path in the report")
        sections[(mode, interface, direction)] = min(paths, key=lambda found: found["slack"])
    return corner.group(1), sections


def netlist_figure(path, direction):
    """Setup at the input pin, or clock-to-output at the output pin, from the
    clock edge at the block's clock pin, without the constraints'
    uncertainty, which the model leaves to the chip."""
    if direction == "input":
        if "external" not in path or "input port" not in path["start_kind"]:
            raise Fault(f"{path['start']}: the worst path does not start at an input port")
        if "output port" in path["end_kind"]:
            raise Fault(f"{path['start']}: the worst path ends at output {path['end']}, not at a register")
        return path["arrival"] - path["external"] + path["capture"] - path["required"] - path["uncertainty"], \
            path["start"], path["capture_clock"]
    if "output port" not in path["end_kind"]:
        raise Fault(f"{path['end']}: the worst path does not end at an output port")
    return path["arrival"] - path["launch"], path["end"], path["launch_clock"]


def sdc_conditions(path):
    """Port load and transitions of the models' constraints."""
    with open(path) as file:
        text = file.read()
    load = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", text, re.MULTILINE)
    if len(load) != 1:
        raise Fault(f"{path}: no single set_load on all outputs")
    for command in ("set_input_transition", "set_driving_cell", "set_clock_transition"):
        if re.search(r"^\s*" + command + r"\b", text, re.MULTILINE):
            raise Fault(f"{path}: {command} is not read here")
    return float(load[0])


def difference(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the models' constraints")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "REPORT"))
    parser.add_argument("--top", default="jdec")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    notes = []
    unarced = {}
    try:
        load = sdc_conditions(arguments.sdc)
        inputs = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        outputs = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        for corner, model_path, report_path in arguments.corner:
            model = Model(model_path, arguments.top)
            found, sections = read_report(report_path)
            unarced[corner] = model.without_arcs()
            if found != corner:
                raise Fault(f"{report_path}: corner {found}, not {corner}")
            for interface, _ in INTERFACES:
                for direction in ("input", "output"):
                    found_paths = {}
                    for mode, label in MODES:
                        if (mode, interface, direction) not in sections:
                            raise Fault(f"{report_path}: no section for {label}{interface} {direction}")
                        found_paths[mode] = sections[(mode, interface, direction)]
                    if found_paths["ocv"] is None and found_paths["nominal"] is None:
                        continue
                    if None in found_paths.values():
                        raise Fault(f"{report_path}: {interface} {direction} has ports with the derates or "
                                    "without them, not both")
                    ocv, port, clock = netlist_figure(found_paths["ocv"], direction)
                    nominal, nominal_port, nominal_clock = netlist_figure(found_paths["nominal"], direction)
                    # Both figures must be of one port, or the columns compare different paths.
                    if (nominal_port, nominal_clock) != (port, clock):
                        raise Fault(f"{report_path}: {interface} {direction}: the worst port is {port} on {clock} "
                                    f"with the derates and {nominal_port} on {nominal_clock} without them")
                    kind = "setup" if direction == "input" else "output"
                    conditions = inputs if direction == "input" else outputs
                    figure = model.figure(port, clock, kind, conditions)
                    rows.append((corner, interface, direction, port, clock, ocv, nominal, figure))

                    # the model's own worst port of the interface
                    ranked = []
                    for name, pin in model.pins.items():
                        if not name.startswith(interface + "_") or pin.attributes.get("direction") != direction \
                                or pin.attributes.get("clock") == "true":
                            continue
                        try:
                            ranked.append((model.figure(name, clock, kind, conditions), name))
                        except Fault:
                            continue
                    worst = max(ranked)
                    if worst[1] != port and worst[0] > figure + 0.5:
                        notes.append(f"At {corner} the model's worst {interface} {direction} is {worst[1]} "
                                     f"({worst[0]:.1f} ps), where the routed netlist's is {port}.")
        if not rows:
            raise Fault("no figure to compare")
    except (Fault, OSError) as fault:
        sys.exit(f"compare_models: FAIL, {fault}")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    corners = ", ".join(corner for corner, _, _ in arguments.corner)
    lines = [
        "Timing models against the routed netlist",
        "========================================",
        "",
        f"Written by scripts/compare_models.py at commit {commit or 'unknown'}, from the timing models "
        f"({', '.join(model for _, model, _ in arguments.corner)}) and the routed netlist's timing at the same "
        f"corners ({', '.join(report for _, _, report in arguments.corner)}), each a session on the routed "
        f"database with the delivered parasitics and the models' constraints ({arguments.sdc}).",
        "",
        "For each interface, the port with the worst setup slack among its data inputs and the one with the "
        "worst slack among its outputs are taken from the routed netlist. Setup is the time the data must "
        "arrive at the pin before the clock edge at the block's clock pin, and clock-to-output is the time from "
        "that edge to the data at the pin. Both are in ps. The netlist is timed twice in each session, first "
        "with the constraints' OCV derates (with OCV) and then with every derate at 1.0 (nominal), and the "
        "worst port must be the same both times. The netlist's figures leave out the constraints' clock "
        "uncertainty, since the model carries none and the chip applies its own. The model is read at zero "
        f"input and clock transition and, at an output, {load:g} fF of load added to the pin's own "
        "capacitance, as the constraints set them.",
        "",
    ]
    header = ("corner", "port", "kind", "clock", "routed with OCV", "routed nominal", "model",
              "model minus routed nominal", "model minus routed with OCV")
    table = [header] + [
        (corner, port, "setup" if direction == "input" else "clock-to-output", clock,
         f"{ocv:.1f}", f"{nominal:.1f}", f"{figure:.1f}", difference(figure - nominal), difference(figure - ocv))
        for corner, interface, direction, port, clock, ocv, nominal, figure in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)

    # rows: corner, interface, direction, port, clock, with OCV, nominal, model
    worst = {}
    for column, label in ((6, "nominal"), (5, "with OCV")):
        worst[label] = max(rows, key=lambda row: abs(row[7] - row[column]))
    lines.append("")
    lines.append(f"Over {len(rows)} figures at {corners}, the largest difference from the routed netlist is "
                 f"{difference(worst['nominal'][7] - worst['nominal'][6])} ps nominal ({worst['nominal'][3]} at "
                 f"{worst['nominal'][0]}) and {difference(worst['with OCV'][7] - worst['with OCV'][5])} ps with OCV "
                 f"({worst['with OCV'][3]} at {worst['with OCV'][0]}).")
    for kind, label in (("input", "Setup"), ("output", "Clock-to-output")):
        parts = []
        for column, reference in ((6, "nominal"), (5, "with OCV")):
            selected = [row for row in rows if row[2] == kind]
            if not selected:
                break
            low = min(row[7] - row[column] for row in selected)
            high = max(row[7] - row[column] for row in selected)
            span = difference(low) if difference(low) == difference(high) else \
                f"{difference(low)} to {difference(high)}"
            ratios = [row[7] / row[column] for row in selected if row[column] > 0]
            share = ""
            if ratios:
                first, last = f"{100 * min(ratios):.1f}%", f"{100 * max(ratios):.1f}%"
                share = f", {first if first == last else first + ' to ' + last} of it"
            parts.append(f"{span} ps against the routed netlist {reference}{share}")
        if len(parts) == 2:
            lines.append("")
            lines.append(f"{label} in the model differs by {parts[0]}, and by {parts[1]}.")
    if len({tuple(names) for names in unarced.values()}) == 1:
        names = next(iter(unarced.values()))
        lines.append("")
        lines.append(f"Data ports without a setup or clock-to-output arc in the model at every corner ({len(names)}): "
                     f"{', '.join(bus_ranges(names)) if names else 'none'}.")
    else:
        for corner, names in unarced.items():
            lines.append("")
            lines.append(f"Data ports without a setup or clock-to-output arc in the model at {corner} ({len(names)}): "
                         f"{', '.join(bus_ranges(names)) if names else 'none'}.")
    if notes:
        lines.append("")
        lines.extend(notes)
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    row = worst["nominal"]
    print(f"compare_models: PASS, {len(rows)} figures at {corners}, the largest difference from the nominal "
          f"netlist {row[7] - row[6]:+.1f} ps ({row[3]} at {row[0]}), in {arguments.out}")


if __name__ == "__main__":
    main()
