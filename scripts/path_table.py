#!/usr/bin/env python3
"""Tables in reStructuredText of the worst-path sessions' records."""

import math
import sys

PATH_COUNT = {"SS": 10, "FF": 5}
CHECK = {"SS": "setup", "FF": "hold"}
GROUPS = [
    ("register", "register", True),
    ("input", "register", True),
    ("register", "output", True),
    ("macro", "register", True),
    ("register", "macro", True),
    ("input", "output", False),
    ("input", "macro", False),
    ("macro", "output", False),
    ("macro", "macro", False),
]
FIELDS = {"session": 5, "path": 8, "points": 5, "group": 7, "end": 1}


class ReportError(Exception):
    pass


def slack(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: slack '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: slack '{text}' is not finite")
    return value


def read_session(directory, name):
    mode, _, corner = name.partition("_")
    if corner not in PATH_COUNT:
        raise ReportError(f"{name}: no check is tabled at corner '{corner}'")
    file_name = f"{directory}/{name}.txt"
    try:
        with open(file_name) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"{name}: no session report ({error.strerror})") from None
    if lines and lines[-1] == "":
        lines.pop()

    session = {"mode": mode, "corner": corner, "paths": [], "groups": {}}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{file_name}:{number}"
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise ReportError(f"{where}: line after the end")
        if kind not in FIELDS:
            raise ReportError(f"{where}: unparsed line '{line}'")
        if kind == "group" and len(fields) == 4 and fields[3] == "none":
            pass
        elif len(fields) != FIELDS[kind]:
            raise ReportError(f"{where}: {len(fields)} fields in a '{kind}' line, {FIELDS[kind]} expected")
        if number == 1 and kind != "session":
            raise ReportError(f"{where}: the report does not open with its session")

        if kind == "session":
            if number != 1:
                raise ReportError(f"{where}: a second session line")
            if fields[1:4] != [mode, corner, CHECK[corner]]:
                raise ReportError(f"{where}: session {' '.join(fields[1:4])} in the file of {name}")
            session["worst"] = slack(fields[4], where)
        elif kind == "path":
            rank = len(session["paths"]) + 1
            if fields[1] != str(rank):
                raise ReportError(f"{where}: path rank {fields[1]}, {rank} expected")
            session["paths"].append({
                "slack": slack(fields[2], where),
                "start": fields[3],
                "end": fields[4],
                "clocks": (fields[5], fields[6]),
                "units": fields[7],
            })
        elif kind == "points":
            try:
                counts = [int(field) for field in fields[1:]]
            except ValueError:
                raise ReportError(f"{where}: unparsed counts '{line}'") from None
            if min(counts) <= 0:
                raise ReportError(f"{where}: a kind of start or end point has no member: {line}")
            session["points"] = counts
        elif kind == "group":
            key = (fields[1], fields[2])
            if key not in [(start, end) for start, end, _ in GROUPS]:
                raise ReportError(f"{where}: unknown group {fields[1]} to {fields[2]}")
            if key in session["groups"]:
                raise ReportError(f"{where}: group {fields[1]} to {fields[2]} twice")
            if fields[3] == "none":
                session["groups"][key] = None
            else:
                session["groups"][key] = {
                    "slack": slack(fields[3], where),
                    "start": fields[4],
                    "end": fields[5],
                    "units": fields[6],
                }
        else:
            ended = True

    if not ended:
        raise ReportError(f"{file_name}: the report ends before its end line (cut short)")
    if "worst" not in session or "points" not in session:
        raise ReportError(f"{file_name}: no session or points line")
    if len(session["paths"]) != PATH_COUNT[corner]:
        raise ReportError(f"{file_name}: {len(session['paths'])} paths, {PATH_COUNT[corner]} expected")
    slacks = [path["slack"] for path in session["paths"]]
    if slacks != sorted(slacks):
        raise ReportError(f"{file_name}: the paths are not in order of slack")
    if abs(slacks[0] - session["worst"]) > 1e-6:
        raise ReportError(f"{file_name}: worst path {slacks[0]} ns, but the worst slack is {session['worst']} ns")
    for start, end, required in GROUPS:
        if (start, end) not in session["groups"]:
            raise ReportError(f"{file_name}: no line for group {start} to {end}")
        found = session["groups"][(start, end)]
        if required and found is None:
            raise ReportError(f"{file_name}: no path from {start} to {end}")
        if found is not None and found["slack"] < session["worst"] - 1e-6:
            raise ReportError(f"{file_name}: group {start} to {end} is worse than the worst slack")
    return session


def literal(text):
    return f"``{text}``"


def units(text):
    return "top level only" if text == "-" else text.replace(",", ", ")


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def path_table(session):
    rows = []
    for rank, path in enumerate(session["paths"], 1):
        rows.append([str(rank), picoseconds(path["slack"]), literal(path["start"]), literal(path["end"]),
                     units(path["units"])])
    return table(["rank", "slack (ps)", "start point", "end point", "units"], rows)


def group_name(start, end):
    names = {"register": "register", "input": "input", "output": "output", "macro": "SRAM"}
    return f"{names[start]} to {names[end]}"


def write(sessions):
    out = []
    out.append("Worst paths of the routed design")
    out.append("================================")
    out.append("")
    out.append("Written by scripts/path_table.py from the timing sessions of scripts/path_report.tcl "
               "(``make report-paths``). Setup is timed at SS and hold at FF, each mode and corner "
               "in a session of its own.")
    out.append("")
    out.append(table(["mode", "corner", "check", "worst slack (ns)"],
                     [[s["mode"], s["corner"], CHECK[s["corner"]], f"{s['worst']:.6f}"] for s in sessions]))
    for session in sessions:
        title = f"{session['mode']}, {CHECK[session['corner']]} at {session['corner']}"
        out.append("")
        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out.append(path_table(session))

    out.append("")
    out.append("Worst slack by group")
    out.append("--------------------")
    out.append("")
    out.append("Slack in ps of the worst path from each kind of start point to each kind of end point. "
               "A dash means that the mode has no such path.")
    out.append("")
    header = ["group"] + [f"{s['mode']} {CHECK[s['corner']]} {s['corner']}" for s in sessions]
    rows = []
    for start, end, required in GROUPS:
        found = [s["groups"][(start, end)] for s in sessions]
        if not required and all(item is None for item in found):
            continue
        rows.append([group_name(start, end)] + ["-" if item is None else picoseconds(item["slack"]) for item in found])
    out.append(table(header, rows))

    out.append("")
    out.append("Worst path of each group")
    out.append("------------------------")
    out.append("")
    rows = []
    for session in sessions:
        for start, end, _ in GROUPS:
            item = session["groups"][(start, end)]
            if item is None:
                continue
            rows.append([f"{session['mode']} {session['corner']}", group_name(start, end), picoseconds(item["slack"]),
                         literal(item["start"]), literal(item["end"]), units(item["units"])])
    out.append(table(["session", "group", "slack (ps)", "start point", "end point", "units"], rows))
    return "\n".join(out) + "\n"


# A missing session, an unknown or short line, or a wrong count fails the
# run before anything is printed.
def main(arguments):
    if len(arguments) < 2:
        print("usage: path_table.py DIR MODE_CORNER...", file=sys.stderr)
        return 2
    directory, names = arguments[0], arguments[1:]
    try:
        sessions = [read_session(directory, name) for name in names]
    except ReportError as error:
        print(f"path_table: FAIL, {error}", file=sys.stderr)
        return 1
    sys.stdout.write(write(sessions))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
