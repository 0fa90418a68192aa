#!/usr/bin/env python3
# =============================================================================
# header_faults.py
# Planted faults in the header format check
# =============================================================================

import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.environ.get("HEADER_FAULTS_DIR", os.path.join(ROOT, "build", "dms", "header_faults"))
COPIED = ["rtl", "tb", "tools", "design.json"]
FILE = "rtl/dms_config.sv"
TERM = "(data_e0[31:8] == FORMAT_FIELDS)"
RUN = "header"
CASE_FILES = [os.path.join("tests", "cases", f"{RUN}.{part}.hex") for part in ("stim", "exp", "sts")]

# Each fault replaces the format term of the header comparison. The first
# entry plants nothing, and its run must pass.
FAULTS = [
    ("none", TERM),
    ("term_dropped", "1'b1"),
    ("reserved_only", "(data_e0[31:16] == FORMAT_FIELDS[23:8])"),
    ("version_only", "(data_e0[15:8] == FORMAT_FIELDS[7:0])"),
    ("bit8_missed", "(data_e0[31:9] == FORMAT_FIELDS[23:1])"),
    ("bit15_missed", "({data_e0[31:16], data_e0[14:8]} == FORMAT_FIELDS[22:0])"),
    ("bit16_missed", "({data_e0[31:17], data_e0[15:8]} == FORMAT_FIELDS[22:0])"),
    ("bit31_missed", "(data_e0[30:8] == FORMAT_FIELDS[22:0])"),
    ("term_inverted", "(data_e0[31:8] != FORMAT_FIELDS)"),
    ("version_inverted", "(data_e0[31:8] == {16'h0000, 8'h01})"),
]


def plant(name, replacement):
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in COPIED:
        source = os.path.join(ROOT, item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, item),
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, tree)
    os.makedirs(os.path.join(tree, "tests", "cases"))
    for case_file in CASE_FILES:
        shutil.copy(os.path.join(ROOT, case_file), os.path.join(tree, case_file))

    path = os.path.join(tree, FILE)
    with open(path) as handle:
        text = handle.read()
    if text.count(TERM) != 1:
        raise RuntimeError(f"the term occurs {text.count(TERM)} times in {FILE}")
    with open(path, "w") as handle:
        handle.write(text.replace(TERM, replacement))
    return tree


def run(tree):
    bench_dir = os.path.join(tree, "build")
    result = subprocess.run(["tools/run_bench.sh", RUN], cwd=tree,
                            env={**os.environ, "BENCH_DIR": bench_dir},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(bench_dir, "verilator", RUN + ".log")
    if not os.path.exists(log):
        raise RuntimeError(f"no log of run {RUN}\n{result.stdout[-2000:]}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    found = re.search(rf"^CASE {RUN}: \d+ cycles, (\d+) mismatches", text, re.MULTILINE)
    mismatches = int(found.group(1)) if found else None
    passed = result.returncode == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    return passed, mismatches


def main():
    missing = [case_file for case_file in CASE_FILES if not os.path.exists(os.path.join(ROOT, case_file))]
    if missing:
        print(f"ERROR  {', '.join(missing)} missing; make cases writes them")
        return 2

    caught = 0
    for name, replacement in FAULTS:
        started = time.monotonic()
        try:
            passed, mismatches = run(plant(name, replacement))
        except (OSError, RuntimeError) as error:
            print(f"ERROR  {name}: {error}")
            return 2
        count = "no case line" if mismatches is None else f"{mismatches} mismatches"
        count += f", {time.monotonic() - started:.0f} s"
        if name == "none":
            if not passed:
                print(f"ERROR  {name}: run {RUN} fails without a fault ({count})")
                return 2
            print(f"PASS   {name:18s} run {RUN}: {count}")
        elif passed:
            print(f"MISSED {name:18s} run {RUN}: {count}")
        else:
            caught += 1
            print(f"CAUGHT {name:18s} run {RUN}: {count}")

    planted = len(FAULTS) - 1
    print(f"HEADER FAULTS {'PASS' if caught == planted else 'FAIL'}: {caught} of {planted} caught")
    return 0 if caught == planted else 1


if __name__ == "__main__":
    sys.exit(main())
