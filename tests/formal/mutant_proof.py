#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Prove that a mutant of the RTL changes no output of dms_top, or show that
# it does
# ============================================================================
#
# Usage: mutant_proof.py --mutant NAME --out DIR [--expect equal|differ]
#                        [--seconds N] [--depth N]
#
# The unmutated RTL (gold) and a copy with one change (gate) are read into
# Yosys at NUM_DIRECTIONS = 2 and flattened. proof_wrapper.py drives both
# from the same inputs, compares every output of dms_top in every cycle, and
# adds the lemmas of the mirror-select proof. SymbiYosys (smtbmc with Yices)
# then makes these runs, each in a folder of its own under DIR:
#   prove_zero    k-induction (depth 1) of 'outputs equal and lemmas hold',
#                 from a start of zeros in every register of both copies;
#   prove_common  the same from any start in which both copies agree,
#                 with rst_n low in the first cycle;
#   live          a cover: some register of the two copies differs, so the
#                 mutant is reached and the proof is not empty;
#   outputs       only when a proof fails: bounded model check of 'outputs
#                 equal' alone, from zeros, to --depth cycles.
# Verdicts: 'equal' when both proofs pass and the cover is reached; 'differ'
# when the bounded check finds outputs that differ; anything else (a failed
# lemma without a difference at the outputs, a time-out, a crash, a status
# line missing) is 'undecided'. The script passes only when the verdict is
# the expected one.
#
# What the proof reads, and why each step keeps it sound:
# - The line buffer and the fusion lanes are cut away, and their outputs to
#   the window (fused_e9, saturated_e9) become free inputs shared by both
#   copies, as does the memory self-test's compare result (pair_fail), which
#   comes from the line buffer. Neither copy changes anything upstream of
#   the window, so a proof for every sequence of those inputs holds for the
#   sequences that the lanes give. The same holds for the configuration's dir_margin and dir_limit,
#   the row timing's step register and its flush comparison (flush_due),
#   which become free inputs too: the proof then allows runs of any length
#   and flushes at any time, more than the design can do.
# - scan_en and test_mode are tied to 0: the functional mode, in which the
#   bench and the mutant check run.
# - Each clock gate is read as a clock enable (gate_to_enable.py), from the
#   gate cell's Liberty function (gate_cell.sv).
# - Asynchronous resets are read at clock edges (Yosys's async2sync). rst_n,
#   like every other input, is free in every cycle.

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

# Mutants: file, text, replacement, and the verdict that the RTL's structure
# leads to expect.
MUTANTS = {
    # The survivor of the sign-off mutant check (draw 'control', number 109):
    # u_row_timing.border_pipe[9] stuck at 0 as the condition of
    # 'mirror_right ? held[4] : incoming[0]' in
    # u_window.g_row[0].g_column[4].g_flagged.stored
    "mirror-select": (
        "rtl/dms_window.sv",
        "stored <= next_held(column, held[5:2], incoming, mirror_left_e9, mirror_right_e9);",
        "stored <= next_held(column, held[5:2], incoming, mirror_left_e9, "
        "(row == 0 && column == 4) ? 1'b0 : mirror_right_e9);",
        "equal",
    ),
    # Checks of the proof itself. The format-error pulse loses the ignored
    # beat, which a stray beat shows within a few cycles.
    "format-error": (
        "rtl/dms_row_timing.sv",
        "sts_format_error <= |format_events;",
        "sts_format_error <= |format_events[2:0];",
        "differ",
    ),
    # The same mirror select at the window's centre row, whose right-border
    # pixel is a valid output.
    "mirror-select-centre": (
        "rtl/dms_window.sv",
        "stored <= next_held(column, held[5:2], incoming, mirror_left_e9, mirror_right_e9);",
        "stored <= next_held(column, held[5:2], incoming, mirror_left_e9, "
        "(row == 2 && column == 4) ? 1'b0 : mirror_right_e9);",
        "differ",
    ),
}

CUT_MODULES = ["dms_line_buffer", "dms_sram_2p", "dms_fusion_lane"]
CUT_WIRES = ["fused_e9", "saturated_e9", "pair_fail", "dir_margin", "dir_limit", "u_row_timing.step", "u_row_timing.flush_due"]
TIED_INPUTS = ["scan_en", "test_mode"]


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_script(files, name):
    cut = " ".join("--blackboxed-module " + m for m in CUT_MODULES)
    lines = [
        "read_slang --ignore-assertions --empty-blackboxes -G NUM_DIRECTIONS=2 --top dms_top %s %s %s %s"
        % (cut, " ".join(files), os.path.join(HERE, "gate_cell.sv"), os.path.join(HERE, "macro_stub.sv")),
        "hierarchy -top dms_top",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
    ]
    lines += ["select -assert-count 1 dms_top/w:%s" % w.replace("[", "\\[").replace("]", "\\]") for w in CUT_WIRES]
    lines += [
        "expose -input " + " ".join("dms_top/w:" + w for w in CUT_WIRES),
        "delete " + " ".join("dms_top/t:" + m for m in CUT_MODULES),
        "delete -port " + " ".join("dms_top/" + w for w in TIED_INPUTS),
        "cd dms_top",
    ]
    lines += ["connect -set %s 1'b0" % w for w in TIED_INPUTS]
    lines += [
        "cd ..",
        "opt_clean",
        "rename dms_top " + name,
        "hierarchy -top " + name,
        "select -assert-none %s/t:dms_* %s/t:RM_*" % (name, name),
        "delete =A:blackbox",
        "write_json %s.json" % name,
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["equal", "differ"])
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--depth", type=int, default=40)
    args = parser.parse_args()

    path, text, replacement, expected = MUTANTS[args.mutant]
    expect = args.expect or expected
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    design = json.load(open(os.path.join(ROOT, "design.json")))
    gold_files = [os.path.join(ROOT, f) for f in design["files"]]
    if path not in design["files"]:
        sys.exit("mutant_proof: %s is not a source of the design" % path)

    source = open(os.path.join(ROOT, path)).read()
    if source.count(text) != 1:
        sys.exit("mutant_proof: the text of mutant %s occurs %d times in %s"
                 % (args.mutant, source.count(text), path))
    mutated = os.path.join(out, os.path.basename(path))
    with open(mutated, "w") as handle:
        handle.write(source.replace(text, replacement))
    gate_files = [mutated if f.endswith("/" + path) else f for f in gold_files]

    for name, files in (("gold", gold_files), ("gate", gate_files)):
        script = os.path.join(out, name + ".ys")
        with open(script, "w") as handle:
            handle.write(read_script(files, name))
        if run(["yosys", "-q", "-s", script], os.path.join(out, name + ".log"), out) != 0:
            sys.exit("mutant_proof: reading the %s design failed (%s.log)" % (name, name))
        if run([sys.executable, os.path.join(HERE, "gate_to_enable.py"), name + ".json",
                name + "_enabled.json", name], os.path.join(out, name + "_enable.log"), out) != 0:
            sys.exit("mutant_proof: clock gates of the %s design not recognised (%s_enable.log)"
                     % (name, name))

    if run([sys.executable, os.path.join(HERE, "proof_wrapper.py"), "gold_enabled.json", "gate_enabled.json",
            "expose.ys", "wrapper.v"], os.path.join(out, "wrapper.log"), out) != 0:
        sys.exit("mutant_proof: the wrapper was not written (wrapper.log)")

    results = {}

    def proof_run(name, defines, zero_start, mode, depth):
        """One SymbiYosys run on the wrapper; returns its status word."""
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        script = os.path.join(folder, "build.ys")
        with open(script, "w") as handle:
            handle.write("\n".join([
                "read_json ../gold_enabled.json",
                "read_json ../gate_enabled.json",
                "script ../expose.ys",
                "read_verilog -sv -formal %s ../wrapper.v" % " ".join("-D" + d for d in defines),
                "hierarchy -top proof_top",
                "proc",
                "flatten",
                "async2sync",
            ] + (["setundef -zero -init"] if zero_start else []) + [
                "opt_clean",
                "write_rtlil proof.il",
            ]) + "\n")
        if run(["yosys", "-q", "-s", script], os.path.join(folder, "build.log"), folder) != 0:
            sys.exit("mutant_proof: building run %s failed (%s/build.log)" % (name, name))
        with open(os.path.join(folder, "run.sby"), "w") as handle:
            handle.write("[options]\nmode %s\ndepth %d\ntimeout %d\n\n" % (mode, depth, args.seconds))
            handle.write("[engines]\nsmtbmc yices\n\n")
            handle.write("[script]\nread_rtlil proof.il\nprep -top proof_top\n\n")
            handle.write("[files]\nproof.il\n")
        code = run(["sby", "-f", "run.sby"], os.path.join(folder, "sby.log"), folder)
        log = open(os.path.join(folder, "sby.log")).read()
        match = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR), rc=(\d+)\)", log)
        status = match.group(1) if match else "ERROR"
        if status == "PASS" and code != 0:
            status = "ERROR"
        steps = re.findall(r"(?:Checking assertions in|Reached cover statement in) step (\d+)", log)
        where = (" at step %s" % steps[-1]) if steps and status == ("PASS" if mode == "cover" else "FAIL") else ""
        results[name] = status + where
        print("mutant_proof: %s (%s, depth %d): %s%s" % (name, mode, depth, status, where))
        return status

    proved = (proof_run("prove_zero", ["PROVE"], True, "prove", 1) == "PASS"
              and proof_run("prove_common", ["PROVE", "COMMON_START"], False, "prove", 1) == "PASS")
    if proved:
        live = proof_run("live", ["LIVE"], True, "cover", args.depth) == "PASS"
        verdict = "equal" if live else "undecided"
    else:
        found = proof_run("outputs", ["OUTPUTS"], True, "bmc", args.depth) == "FAIL"
        verdict = "differ" if found else "undecided"

    print("MUTANT PROOF %s: %s, expected %s (%s)"
          % (args.mutant, verdict, expect, ", ".join("%s %s" % item for item in results.items())))
    sys.exit(0 if verdict == expect else 1)


if __name__ == "__main__":
    main()
