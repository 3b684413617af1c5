#!/usr/bin/env python3
"""Every reStructuredText file (the named ones, else all that git tracks)
parses with docutils without a warning or an error."""

import re
import subprocess
import sys

REPORT_LEVEL = 2
HEADER = re.compile(r"^(?P<source>.*):(?P<line>\d*): \((?P<kind>[A-Z]+)/(?P<level>\d)\) ", re.DOTALL)


def fail(reason):
    print(f"check_docs: FAIL, {reason}")
    sys.exit(1)


class MessageLog:
    """Warning stream for docutils: one write for each message."""

    def __init__(self):
        self.messages = []

    def write(self, text):
        if text.strip():
            self.messages.append(text)

    def flush(self):
        pass


def tracked_files():
    try:
        listing = subprocess.run(["git", "ls-files", "*.rst"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git ls-files did not run ({error})")
    return listing.stdout.split()


def summary(path, text):
    """file:line: (TYPE/level) and the message's first paragraph, without
    the copy of the source that docutils appends."""
    first = text.split("\n\n", 1)[0].strip()
    match = HEADER.match(first)
    if not match:
        return f"{path}:?: {first}"
    line = match.group("line") or "?"
    return f"{match.group('source')}:{line}: ({match.group('kind')}/{match.group('level')}) {first[match.end():]}"


def check(path, publish_doctree):
    """Printed lines for every message of one file; empty when it is clean."""
    try:
        with open(path, encoding="utf-8") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: cannot be read ({error})"]

    log = MessageLog()
    settings = {
        "report_level": REPORT_LEVEL,
        "halt_level": 5,
        "warning_stream": log,
        "input_encoding": "utf-8",
        "_disable_config": True,
    }
    try:
        document = publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:
        return [f"{path}: docutils stopped ({type(error).__name__}: {error})"]

    lines = [summary(path, message) for message in log.messages]

    # The warning stream is the record of messages. A level at or above the
    # report level with nothing written means the stream was bypassed.
    if not lines and document.reporter.max_level >= REPORT_LEVEL:
        lines.append(f"{path}: docutils reported level {document.reporter.max_level} but wrote no message")
    return lines


def main():
    try:
        from docutils.core import publish_doctree
    except ImportError as error:
        fail(f"docutils cannot be imported ({error})")

    paths = sys.argv[1:] or tracked_files()
    if not paths:
        fail("no .rst file found")

    failed = 0
    for path in paths:
        lines = check(path, publish_doctree)
        for line in lines:
            print(line)
        failed += bool(lines)

    if failed:
        print(f"check_docs: FAIL, {failed} of {len(paths)} files with errors or warnings")
        sys.exit(1)
    print(f"check_docs: PASS, {len(paths)} files")


if __name__ == "__main__":
    main()
