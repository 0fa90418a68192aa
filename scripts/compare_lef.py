#!/usr/bin/env python3
# =============================================================================
# compare_lef.py
# ECO abstract against the release abstract, line by line
# =============================================================================

import argparse
import difflib
import sys

DIFF_LINES = 20


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path, "rb") as stream:
            text = stream.read().decode("utf-8", "surrogateescape")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Only the final newline may differ
    if text.endswith("\n"):
        text = text[:-1]
    lines = text.split("\n")
    if not any(line.split()[:1] == ["MACRO"] for line in lines):
        fail(f"{path} holds no MACRO")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Compare the ECO's block abstract with the release's.")
    parser.add_argument("start_lef", help="abstract of the release")
    parser.add_argument("final_lef", help="abstract of the ECO")
    arguments = parser.parse_args()

    start = read_lines(arguments.start_lef)
    final = read_lines(arguments.final_lef)
    if start == final:
        print(f"LEF PASS: {arguments.final_lef} equals {arguments.start_lef} ({len(final)} lines)")
        return

    first = next((i for i, (old, new) in enumerate(zip(start, final)) if old != new),
                 min(len(start), len(final)))
    diff = difflib.unified_diff(start, final, arguments.start_lef, arguments.final_lef,
                                n=1, lineterm="")
    for number, line in enumerate(diff):
        if number == DIFF_LINES:
            print("...")
            break
        print(line)
    changed = sum(1 for tag in difflib.SequenceMatcher(None, start, final, autojunk=False).get_opcodes()
                  if tag[0] != "equal")
    fail(f"abstracts differ from line {first + 1} on, in {changed} places "
         f"({len(start)} and {len(final)} lines)")


if __name__ == "__main__":
    main()
