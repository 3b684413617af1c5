#!/usr/bin/env python3
"""Tables in reStructuredText of a speed report (scripts/speed_report.tcl).

Usage: speed_table.py PREFIX [SETUP_MARGIN_PS]

Reads PREFIX.summary, PREFIX.setup.json and PREFIX.hold.json and prints the
setup endpoints under the margin by unit and by kind of path, their make-up
(cells, cell and wire delay, clock skew), the worst ten with their cells, and
the hold endpoints at FF by slack. Exits 1 on a report that it can't read.
"""

import collections
import json
import sys


class ReportError(Exception):
    pass


def load_json(name):
    try:
        with open(name) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(str(error))
    start = text.find("{")
    if start < 0:
        raise ReportError("%s holds no JSON" % name)
    try:
        report = json.loads(text[start:])
    except ValueError as error:
        raise ReportError("%s: %s" % (name, error))
    if "checks" not in report:
        raise ReportError("%s has no checks" % name)
    return report["checks"]


def load_summary(name):
    values = {}
    try:
        with open(name) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                values[key] = value
    except OSError as error:
        raise ReportError(str(error))
    for key in ("mode", "period_ps", "worst_setup_ss_ns", "worst_hold_ff_ns", "macros"):
        if key not in values:
            raise ReportError("%s has no %s" % (name, key))
    return values


def unit_of(instance):
    """First level of a flat layout's hierarchical name; '-' at the top."""
    if not instance or "." not in instance:
        return "-"
    return instance.split(".", 1)[0]


def kind_of(point, macros):
    if "cell" not in point or not point.get("instance"):
        return "port"
    if point["cell"] in macros:
        return "macro"
    return "register"


def make_up(check, macros, period_ns):
    """Cells, cell and wire delay and clock arrivals of one path, in ps."""
    data = check.get("source_path")
    if not data:
        raise ReportError("path to %s has no data path" % check.get("endpoint"))
    start, end = data[0], data[-1]
    cells = []
    cell_delay = 0.0
    wire_delay = 0.0
    for previous, point in zip(data, data[1:]):
        step = (point["arrival"] - previous["arrival"]) * 1e12
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            cell_delay += step
            cells.append(point["cell"])
        else:
            wire_delay += step
    # Clock paths count from the clock's edge, so the capture pin's arrival
    # is its latency; the data path opens at the start's output.
    source_clock = check.get("source_clock_path") or []
    target_clock = check.get("target_clock_path") or []
    launch = source_clock[-1]["arrival"] * 1e12 if source_clock and start.get("instance") else None
    capture = target_clock[-1]["arrival"] * 1e12 if target_clock else None
    if launch is not None:
        cell_delay += start["arrival"] * 1e12 - launch
        cells.insert(0, start["cell"])
    clock = None
    if launch is not None and capture is not None:
        clock = capture + check.get("crpr", 0.0) * 1e12 - launch
    return {
        "slack": check["slack"] * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "start_unit": unit_of(start.get("instance")),
        "end_unit": unit_of(end.get("instance")),
        "start_kind": kind_of(start, macros),
        "end_kind": kind_of(end, macros),
        "cells": cells,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "launch": launch,
        "capture": capture,
        "clock": clock,
        "type": check.get("type"),
    }


def hold_pin(check, macros):
    """Kind of a hold endpoint: a scan input, a register's data or enable
    pin, a macro's input, or an output port; and the cells between."""
    data = check.get("source_path") or []
    end = data[-1] if data else {}
    pin = check["endpoint"].rsplit("/", 1)[-1] if "/" in check["endpoint"] else "port"
    if end.get("cell") in macros:
        kind = "macro input"
    elif pin == "SI":
        kind = "scan input"
    elif pin == "port":
        kind = "output port"
    else:
        kind = "register " + pin
    cells = sum(1 for previous, point in zip(data, data[1:])
                if point.get("instance") and point.get("instance") == previous.get("instance"))
    return kind, cells


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def short_cell(name):
    return name.replace("_ASAP7_75t_", "_")


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    prefix = argv[1]
    try:
        summary = load_summary(prefix + ".summary")
        macros = set(summary["macros"].split())
        period_ns = float(summary["period_ps"]) / 1000.0
        setup = [make_up(check, macros, period_ns) for check in load_json(prefix + ".setup.json")]
        hold_checks = load_json(prefix + ".hold.json")
        hold = [check["slack"] * 1e12 for check in hold_checks]
        hold_pins = [hold_pin(check, macros) for check in hold_checks]
    except (ReportError, KeyError, TypeError, ValueError) as error:
        print("speed_table: FAIL, %s" % error)
        return 1

    print("Mode %s, core period %s ps: worst setup %.1f ps at SS (total %.1f ps), worst hold %.1f ps at FF."
          % (summary["mode"], summary["period_ps"], float(summary["worst_setup_ss_ns"]) * 1000,
             float(summary.get("total_setup_ss_ns", "nan")) * 1000, float(summary["worst_hold_ff_ns"]) * 1000))
    print("Setup endpoints under %.0f ps: %d. Hold endpoints under %.0f ps at FF: %d."
          % (float(summary["setup_margin_ns"]) * 1000, len(setup), float(summary["hold_margin_ns"]) * 1000, len(hold)))
    print()

    by_unit = collections.defaultdict(list)
    for path in setup:
        by_unit[path["end_unit"]].append(path)
    rows = []
    for unit, paths in sorted(by_unit.items(), key=lambda item: (-len(item[1]), item[0])):
        rows.append([unit, len(paths), "%.1f" % min(p["slack"] for p in paths),
                     "%.1f" % sum(p["slack"] for p in paths if p["slack"] < 0)])
    print("Setup endpoints by the unit of the endpoint\n")
    print(table(["unit", "endpoints", "worst ps", "total ps"], rows))
    print()

    by_kind = collections.defaultdict(list)
    for path in setup:
        by_kind[(path["start_kind"], path["end_kind"], path["start_unit"], path["end_unit"])].append(path)
    rows = []
    for (start_kind, end_kind, start_unit, end_unit), paths in sorted(
            by_kind.items(), key=lambda item: (-len(item[1]), item[0])):
        def mean(key):
            values = [p[key] for p in paths if p[key] is not None]
            return "%.0f" % (sum(values) / len(values)) if values else "-"
        skews = [p["clock"] for p in paths if p["clock"] is not None]
        rows.append(["%s %s" % (start_kind, start_unit), "%s %s" % (end_kind, end_unit), len(paths),
                     "%.1f" % min(p["slack"] for p in paths),
                     "%.1f" % (sum(len(p["cells"]) for p in paths) / len(paths)),
                     mean("cell_delay"), mean("wire_delay"),
                     "%.0f" % (sum(skews) / len(skews)) if skews else "-"])
    print("Setup endpoints by kind of path (means over the group; clock is the capture clock's arrival, with the pessimism removed, less the launch clock's)\n")
    print(table(["from", "to", "endpoints", "worst ps", "cells", "cell ps", "wire ps", "clock ps"], rows))
    print()

    print("Worst ten setup paths\n")
    rows = []
    for rank, path in enumerate(sorted(setup, key=lambda p: p["slack"])[:10], 1):
        counts = collections.Counter(short_cell(cell) for cell in path["cells"])
        top = ", ".join("%s %d" % (cell, count) for cell, count in counts.most_common(4))
        skew = "-" if path["clock"] is None else "%.0f" % path["clock"]
        rows.append([rank, "%.1f" % path["slack"], path["start"], path["end"], len(path["cells"]),
                     "%.0f" % path["cell_delay"], "%.0f" % path["wire_delay"], skew, top])
    print(table(["rank", "slack ps", "start", "end", "cells", "cell ps", "wire ps", "clock ps", "most used cells"], rows))
    print()

    bins = [0, 5, 10, 15, 20, 30]
    rows = []
    for low, high in zip([None] + bins, bins):
        count = sum(1 for slack in hold if (low is None or slack >= low) and slack < high)
        label = ("under %d" % high) if low is None else ("%d to %d" % (low, high))
        rows.append([label, count])
    print("Hold endpoints at FF by slack (ps)\n")
    print(table(["slack ps", "endpoints"], rows))
    print()

    kinds = collections.defaultdict(list)
    for slack, (kind, cells) in zip(hold, hold_pins):
        kinds[kind].append((slack, cells))
    rows = []
    for kind, entries in sorted(kinds.items(), key=lambda item: -len(item[1])):
        rows.append([kind, len(entries), "%.1f" % min(e[0] for e in entries),
                     "%.1f" % (sum(e[1] for e in entries) / len(entries))])
    print("Hold endpoints at FF under the margin by endpoint (cells: mean count between start and end)\n")
    print(table(["endpoint", "count", "worst ps", "cells"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
