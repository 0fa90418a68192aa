#!/usr/bin/env python3
# =============================================================================
# compare_lef.py
# Hand-off abstract against an earlier release's
# =============================================================================

import argparse
import difflib
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

DIFF_LINES = 20

# Statements of a macro abstract. Those that end with a semicolon may run
# over several lines.
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
STATEMENT_WORDS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE", "MANUFACTURINGGRID",
    "CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE", "FIXEDMASK", "PROPERTY",
    "DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
    "TAPERRULE", "LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "DENSITY", "ANTENNAMODEL",
}
ANTENNA_FIGURE = re.compile(r"ANTENNA(GATEAREA|DIFFAREA|PARTIAL\w+|MAX\w+)$")
ANTENNA_LINE = re.compile(r"^\s*(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;\s*$")


class CheckError(Exception):
    pass


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def read_lines(path):
    try:
        with open(path, "rb") as stream:
            text = stream.read().decode("utf-8", "surrogateescape")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    # Only the final newline may differ
    if text.endswith("\n"):
        text = text[:-1]
    lines = text.split("\n")
    if not any(line.split()[:1] == ["MACRO"] for line in lines):
        raise CheckError(f"{path} holds no MACRO")
    return lines


def classify(path, lines):
    """Line kinds: None for a plain line, or (pin, keyword, layer, value) for
    an antenna figure. Every line must be a known statement or part of one."""
    kinds = []
    pin = None
    open_statement = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        kinds.append(None)
        if open_statement:
            open_statement = not line.rstrip().endswith(";")
            continue
        if not fields or fields[0].startswith("#"):
            continue

        word = fields[0]
        if ANTENNA_FIGURE.match(word):
            found = ANTENNA_LINE.match(line)
            if not found:
                raise CheckError(f"{path} line {number}: antenna figure not parsed: {line.strip()}")
            if pin is None:
                raise CheckError(f"{path} line {number}: antenna figure outside a pin")
            try:
                value = Decimal(found.group(2))
            except InvalidOperation:
                raise CheckError(f"{path} line {number}: antenna value not parsed: {found.group(2)}")
            kinds[-1] = (pin, word, found.group(3) or "", value)
        elif word == "PIN" and len(fields) == 2:
            pin = fields[1]
        elif word == "END" and pin is not None and fields[1:] == [pin]:
            pin = None
        elif word in BLOCK_WORDS:
            pass
        elif word in STATEMENT_WORDS:
            open_statement = not line.rstrip().endswith(";")
        else:
            raise CheckError(f"{path} line {number}: statement not parsed: {line.strip()}")
    if open_statement:
        raise CheckError(f"{path} ends inside a statement")
    return kinds


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def places(count):
    return "1 place" if count == 1 else f"{count} places"


def show_diff(before, after, names):
    diff = difflib.unified_diff(before, after, names[0], names[1], n=1, lineterm="")
    for number, line in enumerate(diff):
        if number == DIFF_LINES:
            print("...")
            break
        print(line)


def compare_strict(before, after, names):
    if before == after:
        print(f"LEF PASS: {names[1]} equals {names[0]} ({len(after)} lines)")
        return 0

    first = next((i for i, (old, new) in enumerate(zip(before, after)) if old != new),
                 min(len(before), len(after)))
    show_diff(before, after, names)
    changed = sum(1 for tag in difflib.SequenceMatcher(None, before, after, autojunk=False).get_opcodes()
                  if tag[0] != "equal")
    print(f"LEF FAIL: abstracts differ from line {first + 1} on, in {places(changed)} "
          f"({len(before)} and {len(after)} lines)")
    return 1


def figures_by_pin(kinds):
    """Antenna figures of each pin, keyed by keyword, layer and repeat."""
    figures = defaultdict(dict)
    for kind in kinds:
        if kind is None:
            continue
        pin, word, layer, value = kind
        key = (word, layer)
        repeat = sum(1 for other in figures[pin] if other[:2] == key)
        figures[pin][key + (repeat,)] = value
    return figures


def short_names(pins):
    """Pin names with the bits of each bus folded into ranges."""
    buses = defaultdict(list)
    singles = []
    for pin in pins:
        found = re.match(r"^(.*)\[(\d+)\]$", pin)
        if found:
            buses[found.group(1)].append(int(found.group(2)))
        else:
            singles.append(pin)
    names = list(singles)
    for bus, bits in buses.items():
        bits.sort()
        ranges = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            ranges.append(f"{start}" if start == previous else f"{start}:{previous}")
            if bit is not None:
                start = previous = bit
        names.append(f"{bus}[{','.join(ranges)}]")
    return sorted(names)


def compare_antenna_apart(before, after, names):
    before_kinds = classify(names[0], before)
    after_kinds = classify(names[1], after)

    # Every other line in the same order
    before_plain = [line for line, kind in zip(before, before_kinds) if kind is None]
    after_plain = [line for line, kind in zip(after, after_kinds) if kind is None]
    if before_plain != after_plain:
        show_diff(before_plain, after_plain, names)
        changed = sum(1 for tag in difflib.SequenceMatcher(None, before_plain, after_plain,
                                                           autojunk=False).get_opcodes()
                      if tag[0] != "equal")
        print(f"LEF FAIL: lines other than antenna figures differ in {places(changed)} "
              f"({len(before_plain)} and {len(after_plain)} such lines)")
        return 1

    # Antenna figures pin by pin
    before_figures = figures_by_pin(before_kinds)
    after_figures = figures_by_pin(after_kinds)
    changed_pins = defaultdict(set)
    changed_count = defaultdict(int)
    changed_total = 0
    for pin in set(before_figures) | set(after_figures):
        old = before_figures.get(pin, {})
        new = after_figures.get(pin, {})
        for key in set(old) | set(new):
            if old.get(key) != new.get(key):
                changed_pins[key[0]].add(pin)
                changed_count[key[0]] += 1
                changed_total += 1
    pins = set().union(*changed_pins.values()) if changed_pins else set()

    width = max((len(word) for word in changed_count), default=0)
    for word in sorted(changed_count):
        print(f"{word:<{width}}  {changed_count[word]:5d} figures on {len(changed_pins[word]):4d} pins: "
              f"{' '.join(short_names(changed_pins[word]))}")
    print(f"LEF PASS: equal apart from {changed_total} antenna figures on {len(pins)} pins "
          f"({names[1]} against {names[0]}, {len(after_plain)} other lines equal)")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the block abstract of this build with that of an earlier release.")
    parser.add_argument("before_lef", help="abstract of the earlier release")
    parser.add_argument("after_lef", help="abstract of this build")
    parser.add_argument("--antenna-apart", action="store_true",
                        help="compare the pins' antenna figures apart from the other lines")
    arguments = parser.parse_args()
    names = (arguments.before_lef, arguments.after_lef)

    try:
        before = read_lines(arguments.before_lef)
        after = read_lines(arguments.after_lef)
        if arguments.antenna_apart:
            return compare_antenna_apart(before, after, names)
        return compare_strict(before, after, names)
    except CheckError as error:
        fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
