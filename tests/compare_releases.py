#!/usr/bin/env python3
# =============================================================================
# compare_releases.py
# Locked cases under the release 1.1 and patched models
# =============================================================================

"""Every beat of a locked case that the patched model changes must come from
a clipped high-gain code (H = 4095) in a color whose knee is above
4095 - black_high, because release 1.2 changes nothing else. The release 1.1
model must also reproduce each locked case exactly. Exit 1 on a beat with
another cause, 2 when the comparison cannot be made.

With --bench TREE the patched tree's testbench is run against the locked
cases as well, and the failing runs must be exactly the cases with changed
beats, each with as many mismatches as changed beats.

The check was seen failing on a copy of the patched model whose clip test
read high >= 4094: lanes, resets and rowtiming then had beats with another
cause, and the script exited 1. With --bench on the release 1.1 tree, the
four cases with changed beats passed and were reported as disagreeing.
"""

import argparse
import glob
import importlib.util
import os
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLORS = ("R", "Gr", "Gb", "B")


class CompareError(Exception):
    pass


# =============================================================================
# Models and cases
# =============================================================================

def load_model(path, name):
    if not os.path.isfile(path):
        raise CompareError(f"model {path} not found")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
    except Exception as error:
        raise CompareError(f"model {path} does not load: {error}") from error
    return module


def run_model(module, lines, num_directions):
    class Recorder(module.Simulator):
        def _end_frame(self, frame, reset_cycle):
            self.recorded[frame.number] = frame
            super()._end_frame(frame, reset_cycle)

    simulator = Recorder(num_directions)
    simulator.recorded = {}
    result = simulator.simulate(lines)
    return result, simulator.recorded


def read_case(model, folder, name):
    paths = {kind: os.path.join(folder, f"{name}.{kind}.hex") for kind in ("stim", "exp", "sts")}
    for path in paths.values():
        if not os.path.isfile(path):
            raise CompareError(f"{path} not found")
    with open(paths["stim"]) as handle:
        header = handle.readline()
    found = re.search(r"NUM_DIRECTIONS = ([234])", header)
    if not found:
        raise CompareError(f"{paths['stim']} names no number of directions")
    try:
        lines = model.read_stimulus(paths["stim"])
        expected = model.read_hex(paths["exp"])
        counts = tuple(model.read_hex(paths["sts"]))
    except ValueError as error:
        raise CompareError(f"case {name} does not parse: {error}") from error
    return lines, expected, counts, int(found.group(1))


# =============================================================================
# Attribution
# =============================================================================

def frame_changes(reference, patched, frame):
    words = np.array([run.data for run in frame.rows], dtype=np.int64)
    high, low = reference.unpack_beats(words)
    config = frame.config
    fused, saturated = reference.fuse(high, low, config)
    patched_fused, patched_saturated = patched.fuse(high, low, config)
    changed = (fused != patched_fused) | (saturated != patched_saturated)

    color = reference.color_map(*high.shape)
    broken = config.knee > 4095 - np.array(config.black_high)
    clipped = (high == 4095) & broken[color]
    return changed, clipped, broken


def window_samples(reference, rows, row, beat):
    row_index = reference.mirror(np.arange(row - 2, row + 3), rows)
    column_index = reference.mirror(np.arange(2 * beat - 2, 2 * beat + 4), reference.WIDTH)
    return np.ix_(row_index, column_index)


def compare_case(reference, patched, folder, name):
    # Each model reads the stimulus into its own line classes
    lines, expected, counts, num_directions = read_case(reference, folder, name)
    patched_lines = read_case(patched, folder, name)[0]
    result, frames = run_model(reference, lines, num_directions)
    patched_result, _ = run_model(patched, patched_lines, num_directions)

    # Release 1.1 model against the locked files
    if [beat.word() for beat in result.beats] != expected or result.counts != counts:
        raise CompareError(f"case {name}: the release 1.1 model does not reproduce the locked files")

    report = {"name": name, "compared": sum(not beat.unchecked for beat in result.beats),
              "differing": 0, "clipped": 0, "frames": {}, "other": []}
    if patched_result.counts != result.counts:
        report["other"].append(f"status counts {patched_result.counts} against {result.counts}")
    if len(patched_result.beats) != len(result.beats):
        report["other"].append(f"{len(patched_result.beats)} beats against {len(result.beats)}")
        return report

    changes = {}
    for beat, patched_beat in zip(result.beats, patched_result.beats):
        if beat.word() == patched_beat.word():
            continue
        if (beat.word() >> 96) != (patched_beat.word() >> 96) or beat.unchecked:
            report["other"].append(f"beat at cycle {beat.cycle}: timing or flags differ")
            continue
        report["differing"] += 1

        frame = frames[beat.frame]
        if beat.frame not in changes:
            changes[beat.frame] = frame_changes(reference, patched, frame)
        changed, clipped, broken = changes[beat.frame]
        window = window_samples(reference, changed.shape[0], beat.row, beat.beat)
        if not changed[window].any():
            report["other"].append(f"frame {beat.frame} row {beat.row} beat {beat.beat}: "
                                   "no fused sample in its window changed")
        elif (changed[window] & ~clipped[window]).any():
            report["other"].append(f"frame {beat.frame} row {beat.row} beat {beat.beat}: "
                                   "a changed sample in its window is not a clipped code under a broken knee")

    for number, (changed, clipped, broken) in sorted(changes.items()):
        config = frames[number].config
        colors = ", ".join(COLORS[k] for k in range(4) if broken[k]) or "no color"
        report["clipped"] += int((changed & clipped).sum())
        report["frames"][number] = (f"frame {number}: {int((changed & clipped).sum())} clipped samples changed, "
                                    f"knee {config.knee}, black_high {config.black_high}, broken in {colors}")
    return report


# =============================================================================
# Bench of the patched tree against the locked cases
# =============================================================================

def run_bench(tree, folder, names, work):
    copy = os.path.join(work, "tree")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(os.path.join(copy, "tests", "cases"))
    for name in ("rtl", "tb", "tools"):
        source = os.path.join(tree, name)
        if not os.path.isdir(source):
            raise CompareError(f"{source} not found")
        shutil.copytree(source, os.path.join(copy, name))
    shutil.copy(os.path.join(tree, "design.json"), copy)
    for name in names:
        for kind in ("stim", "exp", "sts"):
            shutil.copy(os.path.join(folder, f"{name}.{kind}.hex"), os.path.join(copy, "tests", "cases"))

    bench_dir = os.path.join(work, "bench")
    shutil.rmtree(bench_dir, ignore_errors=True)
    result = subprocess.run(["tools/run_bench.sh", *names], cwd=copy,
                            env={**os.environ, "BENCH_DIR": bench_dir},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")

    outcome = {}
    for name in names:
        logs = glob.glob(os.path.join(bench_dir, "*", f"{name}.log"))
        if len(logs) != 1:
            raise CompareError(f"no log of bench run {name} in {bench_dir}")
        with open(logs[0], errors="replace") as handle:
            text = handle.read()
        summary = re.search(r"^CASE \S+: \d+ cycles, (\d+) mismatches, (\d+) unknown, (\d+) assertion failures",
                            text, re.MULTILINE)
        passed = bool(re.search(r"^BENCH PASS$", text, re.MULTILINE))
        if summary is None:
            raise CompareError(f"bench run {name} gave no summary, see {logs[0]}")
        outcome[name] = (passed, *(int(value) for value in summary.groups()))
    return outcome


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the locked cases under both models.")
    parser.add_argument("--patched-model", required=True, metavar="PATH",
                        help="patched model, e.g. build/dms_eco/src/model/dms_model.py")
    parser.add_argument("--reference", default=os.path.join(ROOT, "model", "dms_model.py"),
                        help="release 1.1 model (default model/dms_model.py)")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="locked cases (default tests/cases)")
    parser.add_argument("--case", action="append", help="compare only this case (repeatable)")
    parser.add_argument("--bench", metavar="TREE",
                        help="also run the bench of this patched tree against the locked cases")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "dms", "compare_releases"),
                        help="work folder of --bench")
    arguments = parser.parse_args()

    try:
        reference = load_model(arguments.reference, "release_model")
        patched = load_model(arguments.patched_model, "patched_model")
        names = arguments.case or sorted(os.path.basename(path)[:-len(".stim.hex")]
                                         for path in glob.glob(os.path.join(arguments.cases, "*.stim.hex")))
        if not names:
            raise CompareError(f"no cases in {arguments.cases}")

        print(f"{'case':<10} {'compared':>9} {'differing':>9} {'clipped':>8} {'other':>6}")
        reports = []
        for name in names:
            report = compare_case(reference, patched, arguments.cases, name)
            reports.append(report)
            print(f"{name:<10} {report['compared']:>9} {report['differing']:>9} {report['clipped']:>8}"
                  f" {len(report['other']):>6}")
            for text in report["frames"].values():
                print(f"    {text}")
            for text in report["other"][:10]:
                print(f"    OTHER CAUSE {text}")

        status = 0
        if any(report["other"] for report in reports):
            status = 1
        differing = {report["name"]: report["differing"] for report in reports}
        print(f"COMPARE {'PASS' if status == 0 else 'FAIL'}: {sum(differing.values())} differing beats "
              f"in {sum(1 for count in differing.values() if count)} of {len(reports)} cases")

        if arguments.bench:
            outcome = run_bench(os.path.abspath(arguments.bench), arguments.cases, names,
                                os.path.abspath(arguments.work))
            for name in names:
                passed, mismatches, unknown, assertions = outcome[name]
                expected_pass = differing[name] == 0
                agrees = (passed == expected_pass and mismatches == differing[name]
                          and unknown == 0 and assertions == 0)
                if not agrees:
                    status = 1
                print(f"{'AGREES ' if agrees else 'DIFFERS'} {name:<10} bench {'PASS' if passed else 'FAIL'}, "
                      f"{mismatches} mismatches, {unknown} unknown, {assertions} assertion failures; "
                      f"{differing[name]} differing beats")
            print(f"BENCH COMPARE {'PASS' if status == 0 else 'FAIL'}")
    except (CompareError, OSError) as error:
        print(f"COMPARE ERROR: {error}")
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
