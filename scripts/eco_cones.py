#!/usr/bin/env python3
"""Functional ECO: the logic to carry from a new synthesized netlist into the
routed database.

Every register input, clock gate input, macro input and output port is an
endpoint. Each endpoint's fan-in cone, up to registers, macros and ports, is
reduced to a structural number that is equal in both netlists exactly where
the cones are built alike. Endpoints whose number differs, and the inputs of
registers that only the new netlist has, are the changed endpoints. Their
cones are copied cell by cell, except where a net of the old netlist with the
same number is still in the routed netlist: that net is used as it is.

Writes a Tcl file of edits for flow/eco_logic.tcl and a short report.

usage: eco_cones.py OLD.v NEW.v ROUTED.v OUT.tcl REPORT.txt LEF..
"""

import gzip
import hashlib
import random
import re
import sys

STATE_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")


def is_state(cell_type):
    return cell_type.startswith(STATE_PREFIXES)


def function_of(cell_type):
    """A cell's function, without its drive strength and threshold flavour."""
    match = re.match(r"^(.+?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_[A-Z]+$", cell_type)
    return match.group(1) if match else cell_type


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$", 1)[0]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bus_base(pin_name):
    return re.sub(r"\[\d+\]$", "", pin_name)


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                self._declare(head, statement)
                continue
            if head == "assign":
                raise SystemExit("eco_cones: assign statements are not handled: " + statement[:80])
            self._instance(statement, directions)
        self.sig = {}

    def _declare(self, kind, statement):
        match = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(.*)", statement, re.S)
        names = [n.strip() for n in match.group(3).split(",")]
        bits = []
        for name in names:
            if match.group(1) is not None:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits += ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            else:
                bits.append(name)
        if kind == "input":
            self.inputs += bits
        elif kind == "output":
            self.outputs += bits

    def _instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_cones: unparsed statement: " + statement[:120])
        cell_type, name, body = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", body, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [n.strip().lstrip("\\") for n in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            else:
                pins[pin] = value.lstrip("\\")
        if cell_type not in directions:
            raise SystemExit("eco_cones: no LEF for cell type " + cell_type)
        pin_directions = directions[cell_type]
        self.cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            direction = pin_directions.get(pin, pin_directions.get(bus_base(pin)))
            if direction is None:
                raise SystemExit("eco_cones: %s has no pin %s" % (cell_type, pin))
            if direction == "output":
                if net in self.drivers:
                    raise SystemExit("eco_cones: net %s has two drivers" % net)
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def input_pins(self, name, directions):
        cell_type, pins = self.cells[name]
        pin_directions = directions[cell_type]
        return sorted(p for p in pins
                      if pin_directions.get(p, pin_directions.get(bus_base(p))) != "output")

    def endpoints(self, directions):
        """(kind, owner, pin) -> net, for every register, macro and gate input and output port."""
        points = {}
        for name, (cell_type, pins) in self.cells.items():
            if is_state(cell_type):
                for pin in self.input_pins(name, directions):
                    if pin in CLOCK_PINS or (cell_type.startswith("SDF") and pin in ("SE", "SI")):
                        continue
                    points[("cell", base_name(name), pin)] = pins[pin]
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points[("port", port, "")] = port
        return points


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# Nets that random patterns set (or clear) fewer times than this are never
# matched by their values, since rare logic can agree on every pattern.
RARE = 8
CLOCK_PINS = ("CLK", "clk")
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}


def read_functions(paths):
    """Output pin functions of the kit's cells, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        for pin, text in pins.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            if expression.strip() == "1":
                body = "MASK"
            elif expression.strip() == "0":
                body = "0"
            else:
                body = "(%s) & MASK" % expression
            code = "lambda %s: %s" % (", ".join(names) if names else "", body)
            compiled[(cell, pin)] = (names, eval(code, {"MASK": MASK}))
    return compiled


# Registers that only the new netlist has. A cone that reads one has
# changed, however rarely the random patterns let it show.
NOVEL = {}


def leaf_bit(key):
    return NOVEL.get(key, 0)


def random_word(key):
    """The same pattern for a register output or port in both netlists."""
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


class Simulator:
    """Values of every net over PATTERNS random states of the registers,
    macros and ports, with scan held off."""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.support = {}
        self.exact = {}

    def leaves(self, net):
        """The registers, macro outputs and ports that a net's cone reads."""
        netlist = self.netlist
        if net in self.exact:
            return self.exact[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.exact:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                held = current in HELD_PORTS or current not in netlist.inputs
                self.exact[current] = frozenset() if held else frozenset([("port", current)])
                stack.pop()
                continue
            name, pin = driver
            cell_type, pins = netlist.cells[name]
            if is_state(cell_type):
                self.exact[current] = frozenset([("state", base_name(name), pin)])
                stack.pop()
                continue
            inputs = [pins[p] for p in netlist.input_pins(name, self.directions) if pins.get(p) is not None]
            pending = [n for n in inputs if n not in self.exact]
            if pending:
                stack.extend(pending)
                continue
            self.exact[current] = frozenset().union(*[self.exact[n] for n in inputs])
            stack.pop()
        return self.exact[net]

    def support_of(self, net):
        """A mask of the new registers that a net's cone reads."""
        self.value(net)
        return self.support[net]

    def value(self, net):
        netlist = self.netlist
        if net in netlist.sig:
            return netlist.sig[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in netlist.sig:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                if current in netlist.inputs:
                    value = HELD_PORTS.get(current)
                    netlist.sig[current] = random_word(("port", current)) if value is None else value
                    self.support[current] = 0 if value is not None else leaf_bit(("port", current))
                else:
                    netlist.sig[current] = 0
                    self.support[current] = 0
                stack.pop()
                continue
            name, pin = driver
            cell_type, pins = netlist.cells[name]
            if is_state(cell_type):
                netlist.sig[current] = random_word(("state", base_name(name), pin))
                self.support[current] = leaf_bit(("state", base_name(name), pin))
                stack.pop()
                continue
            entry = self.functions.get((cell_type, pin))
            if entry is None:
                raise SystemExit("eco_cones: no function for %s pin %s" % (cell_type, pin))
            names, function = entry
            pending = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in netlist.sig]
            if pending:
                stack.extend(pending)
                continue
            arguments = [netlist.sig[pins[n]] if pins.get(n) is not None else 0 for n in names]
            netlist.sig[current] = function(*arguments)
            support = 0
            for n in names:
                if pins.get(n) is not None:
                    support |= self.support[pins[n]]
            self.support[current] = support
            stack.pop()
        return netlist.sig[net]


def tcl_word(text):
    return "{" + text + "}"


def main():
    new_path, routed_path, out_path, report_path = sys.argv[1:5]
    split = sys.argv.index("--lib")
    directions = read_lef_directions(sys.argv[5:split])
    functions = read_functions(sys.argv[split + 1:])
    new = Netlist(new_path, directions)
    routed = Netlist(routed_path, directions)
    new_sim = Simulator(new, functions, directions)
    routed_sim = Simulator(routed, functions, directions)
    new_points = new.endpoints(directions)
    routed_points = routed.endpoints(directions)

    routed_state = {base_name(n): n for n, (t, _) in routed.cells.items() if is_state(t)}
    new_state = {base_name(n): n for n, (t, _) in new.cells.items() if is_state(t)}
    removed = sorted(set(routed_state) - set(new_state))
    added = sorted(set(new_state) - set(routed_state))
    if removed:
        raise SystemExit("eco_cones: registers only in the routed netlist are not handled: %s" % removed[:5])
    for base in set(new_state) & set(routed_state):
        if function_of(routed.cells[routed_state[base]][0]) not in (
                function_of(new.cells[new_state[base]][0]), "SDFH"):
            raise SystemExit("eco_cones: register %s changes its kind" % base)

    for index, base in enumerate(added):
        name = new_state[base]
        for pin, net in new.cells[name][1].items():
            if new.drivers.get(net) == (name, pin):
                NOVEL[("state", base, pin)] = 1 << len(NOVEL)

    # endpoints whose function differs on some pattern or that read a new
    # register, and the new ones
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in routed_points:
            changed.append(point)
        elif routed_sim.value(routed_points[point]) != new_sim.value(net):
            changed.append(point)
        elif new_sim.support_of(net):
            changed.append(point)
    changed_ports = [p for p in changed if p[0] == "port"]
    if changed_ports:
        raise SystemExit("eco_cones: changed output ports are not handled: %s" % changed_ports[:5])

    # every routed net by its values, where they are not rare; names that
    # synthesis gave come before the repair's
    port_nets = set(routed.inputs) | set(routed.outputs)
    by_value = {}
    for net in sorted(routed.drivers, key=lambda n: (n.startswith("net"), n)):
        if net in port_nets:
            continue
        value = routed_sim.value(net)
        ones = bin(value).count("1")
        if ones < RARE or PATTERNS - ones < RARE:
            continue
        by_value.setdefault(value, []).append(net)

    lines = ["# Generated by scripts/eco_cones.py: edits for flow/eco.tcl. Do not edit."]
    new_cells = []
    reused = {}
    net_names = {}

    def match(net, value):
        """A routed net with these values over the same leaves, if any.
        A cone that reads a new register has none."""
        if new_sim.support_of(net) or value not in by_value:
            return None
        leaves = new_sim.leaves(net)
        for candidate in by_value[value]:
            if routed_sim.leaves(candidate) == leaves:
                return candidate
        return None

    def routed_net(net):
        """The routed database's net for a net of the new netlist, copying cells as needed."""
        if net in net_names:
            return net_names[net]
        driver = new.drivers.get(net)
        value = new_sim.value(net)
        if driver is None:
            if net not in new.inputs:
                raise SystemExit("eco_cones: net %s has no driver" % net)
            result = ("port", net)
        elif is_state(new.cells[driver[0]][0]):
            name, pin = driver
            base = base_name(name)
            result = ("output", routed_state.get(base, name), pin)
        elif match(net, value) is not None:
            source = match(net, value)
            result = ("net", source)
            reused[source] = net
        elif match(net, ~value & MASK) is not None:
            source = match(net, ~value & MASK)
            eco_name = "eco_%d" % len(new_cells)
            eco_net = "eco_net_%d" % len(new_cells)
            new_cells.append((eco_name, "INVx1_ASAP7_75t_L", "inverse of " + source))
            lines.append("eco_cell %s INVx1_ASAP7_75t_L" % eco_name)
            lines.append("eco_new_net %s" % eco_net)
            lines.append("eco_connect %s Y net %s" % (eco_name, eco_net))
            lines.append("eco_connect %s A net %s" % (eco_name, tcl_word(source)))
            result = ("net", eco_net)
        else:
            name, pin = driver
            cell_type, pins = new.cells[name]
            eco_name = "eco_%d" % len(new_cells)
            eco_net = "eco_net_%d" % len(new_cells)
            new_cells.append((eco_name, cell_type, name))
            result = ("net", eco_net)
            net_names[net] = result
            lines.append("eco_cell %s %s" % (eco_name, cell_type))
            lines.append("eco_new_net %s" % eco_net)
            lines.append("eco_connect %s %s net %s" % (eco_name, pin, eco_net))
            for input_pin in new.input_pins(name, directions):
                lines.append("eco_connect %s %s %s" % (eco_name, input_pin, net_word(routed_net(pins[input_pin]))))
        net_names[net] = result
        return result

    def net_word(result):
        if result[0] == "net":
            return "net " + tcl_word(result[1])
        if result[0] == "port":
            return "port " + tcl_word(result[1])
        return "output " + tcl_word(result[1]) + " " + result[2]

    # new registers first, so that cones can name their outputs
    for base in added:
        name = new_state[base]
        lines.append("eco_register %s %s" % (tcl_word(name), new.cells[name][0]))
    for base in added:
        name = new_state[base]
        clock = new.cells[name][1].get("CLK")
        driver = new.drivers.get(clock)
        root = clock if driver is None else driver[0]
        lines.append("eco_clock %s %s" % (tcl_word(name), tcl_word(root)))
    for point in changed:
        _, base, pin = point
        target = routed_state.get(base, new_state[base])
        net = new.cells[new_state[base]][1][pin]
        lines.append("eco_drive %s %s %s" % (tcl_word(target), pin, net_word(routed_net(net))))

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(report_path, "w") as report:
        report.write("patterns: %d random states of registers, macros and ports, scan held off\n" % PATTERNS)
        report.write("endpoints: %d routed, %d new\n" % (len(routed_points), len(new_points)))
        report.write("registers added: %d\n" % len(added))
        for base in added:
            report.write("  %s\n" % new_state[base])
        report.write("endpoints changed: %d\n" % len(changed))
        for point in changed:
            report.write("  %s %s\n" % (point[1], point[2]))
        report.write("cells copied from the new netlist: %d\n" % len(new_cells))
        for eco_name, cell_type, source in new_cells:
            report.write("  %s %s (%s)\n" % (eco_name, cell_type, source))
        report.write("routed nets used as they are: %d\n" % len(reused))
        for net in sorted(reused):
            report.write("  %s for %s\n" % (net, reused[net]))
    print("eco_cones: %d registers added, %d endpoints changed, %d cells copied, %d routed nets used"
          % (len(added), len(changed), len(new_cells), len(reused)))


if __name__ == "__main__":
    main()
