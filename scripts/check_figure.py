#!/usr/bin/env python3
"""Holds a bench's 'FIGURE NAME VALUE' line to an exact value."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_figure.py LOG NAME VALUE")
    log, name, wanted = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(log) as file:
        lines = [line.split() for line in file if line.startswith(f"FIGURE {name} ")]

    if len(lines) != 1:
        print(f"check_figure: FAIL, {len(lines)} lines 'FIGURE {name}' in {log}, not one")
        sys.exit(1)
    words = lines[0]
    if len(words) != 3 or not re.fullmatch(r"\d+", words[2]):
        print(f"check_figure: FAIL, unreadable line '{' '.join(words)}'")
        sys.exit(1)

    value = int(words[2])
    print(f"FIGURE {name} {value}")
    if value != wanted:
        print(f"check_figure: FAIL, {name} is {value}, not {wanted}")
        sys.exit(1)
    print(f"check_figure: PASS, {name} {value}")


if __name__ == "__main__":
    main()
