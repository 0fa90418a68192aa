#!/usr/bin/env python3
# =============================================================================
# gate_faults.py
# Planted clock-gate faults against the bench's gate assertions
# =============================================================================

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.environ.get("GATE_FAULTS_DIR", os.path.join(ROOT, "build", "dms", "gate_faults"))
COPIED = ["rtl", "tb", "tests", "tools", "design.json"]

# Each fault but the last two costs power only, so no output shows it. The
# sign-off mutant check reads the RTL without its assertions, so such faults
# stand there as survivors, and this run shows that the bench's gate
# assertions catch them. The last two hold edges that are needed: the blend
# decision one stage late, and the self-test's capture term missing, and the
# assertion must fire before the output checks do.
FAULTS = [
    {
        "name": "pair0_enable_high",
        "file": "rtl/dms_line_buffer.sv",
        "old": "      .enable      (pair_enable || test_capture),\n",
        "new": "      .enable      (pair == 0 ? 1'b1 : pair_enable || test_capture),\n",
        "run": "workload",
        "message": "dms_line_buffer: pair 0 clock gate passed an edge that its rule holds",
    },
    {
        "name": "lanes_busy_high",
        "file": "rtl/dms_row_timing.sv",
        "old": "  assign lanes_busy         = |read_pipe[7:3];\n",
        "new": "  assign lanes_busy         = 1'b1;\n",
        "run": "workload",
        "message": "dms_top: lane pair 0 clock gate passed an edge that its rule holds",
    },
    {
        "name": "window_enable_unreset",
        "file": "rtl/dms_top.sv",
        "old": ("  always_ff @(posedge clk or negedge function_rst_n) begin\n"
                "    if (!function_rst_n) begin\n"
                "      window_enable <= 1'b0;\n"
                "    end else begin\n"
                "      window_enable <= window_busy;\n"
                "    end\n"),
        "new": ("  always_ff @(posedge clk) begin\n"
                "    window_enable <= window_busy;\n"),
        "run": "resets",
        "message": "dms_top: window clock gate passed an edge that its rule holds",
    },
    {
        "name": "input_data_enable_high",
        "file": "rtl/dms_stream_in.sv",
        "old": "    .enable      (s_axis_tvalid),\n",
        "new": "    .enable      (1'b1),\n",
        "run": "workload",
        "message": "dms_stream_in: data clock gate passed an edge that its rule holds",
    },
    {
        "name": "write_path_enable_high",
        "file": "rtl/dms_line_buffer.sv",
        "old": "  assign write_path_enable = pixel_e0 || |write_enable_e1;\n",
        "new": "  assign write_path_enable = 1'b1;\n",
        "run": "workload",
        "message": "dms_line_buffer: write path clock gate passed an edge that its rule holds",
    },
    {
        "name": "output_data_enable_high",
        "file": "rtl/dms_stream_out.sv",
        "old": "  assign data_enable = valid_e14 || m_axis_tvalid;\n",
        "new": "  assign data_enable = 1'b1;\n",
        "run": "workload",
        "message": "dms_stream_out: data clock gate passed an edge that its rule holds",
    },
    {
        "name": "blend_enable_high",
        "file": "rtl/dms_fusion_lane.sv",
        "old": "  assign blend_enable = !(bypass_e4 && bypass_e5 && bypass_e6 && bypass_e7);\n",
        "new": "  assign blend_enable = 1'b1;\n",
        "run": "dark",
        "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
    },
    {
        "name": "knee_compare_low",
        "file": "rtl/dms_fusion_lane.sv",
        "old": "  assign under_knee  = {1'b0, high_code} < knee_black && !knee_zero;\n",
        "new": "  assign under_knee  = 1'b0;\n",
        "run": "dark",
        "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
    },
    {
        "name": "blend_enable_term_low",
        "file": "rtl/dms_fusion_lane.sv",
        "old": "  assign blend_enable = !(bypass_e4 && bypass_e5 && bypass_e6 && bypass_e7);\n",
        "new": "  assign blend_enable = !(1'b0 && bypass_e7);\n",
        "run": "dark",
        "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
    },
    {
        "name": "bypass_e6_low",
        "file": "rtl/dms_fusion_lane.sv",
        "old": "    bypass_e6      <= bypass_e5;\n",
        "new": "    bypass_e6      <= 1'b0;\n",
        "run": "dark",
        "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
    },
    {
        "name": "clip_term_wide",
        "file": "rtl/dms_fusion_lane.sv",
        "old": "  assign bypass_e4   = free_entry && under_knee && !high_clipped;\n",
        "new": "  assign bypass_e4   = free_entry && under_knee && !(&high_code[11:1]);\n",
        "run": "clip",
        "message": "dms_fusion_lane: blend clock gate enabled for an edge that its rule holds",
    },
    {
        "name": "test_controller_enable_high",
        "file": "rtl/dms_mbist.sv",
        "old": "    .enable      (run || busy),\n",
        "new": "    .enable      (1'b1),\n",
        "run": "workload",
        "message": "dms_mbist: controller clock gate passed an edge that its rule holds",
    },
    {
        "name": "test_pair_enable_high",
        "file": "rtl/dms_mbist_pair.sv",
        "old": "      gate_enable <= busy;\n",
        "new": "      gate_enable <= 1'b1;\n",
        "run": "workload",
        "message": "dms_mbist_pair: clock gate passed an edge that its rule holds",
    },
    {
        "name": "capture_test_term_wide",
        "file": "rtl/dms_line_buffer.sv",
        "old": "      .enable      (pair_enable || test_capture),\n",
        "new": "      .enable      (pair_enable || test_capture || bist_enable),\n",
        "run": "mbist",
        "message": "dms_line_buffer: pair 0 clock gate passed an edge that its rule holds",
    },
    {
        "name": "blend_decision_late",
        "file": "rtl/dms_fusion_lane.sv",
        "old": "  assign blend_enable = !(bypass_e4 && bypass_e5 && bypass_e6 && bypass_e7);\n",
        "new": "  assign blend_enable = !(bypass_e5 && bypass_e6 && bypass_e7 && bypass_e8);\n",
        "run": "dark",
        "message": "dms_fusion_lane: blend clock gate",
    },
    {
        "name": "capture_test_term_low",
        "file": "rtl/dms_line_buffer.sv",
        "old": "      .enable      (pair_enable || test_capture),\n",
        "new": "      .enable      (pair_enable),\n",
        "run": "mbist",
        "message": "dms_line_buffer: pair 0 clock gate held an edge that its rule passes",
    },
]


def plant(fault):
    tree = os.path.join(WORK, fault["name"])
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for name in COPIED:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, name))
        else:
            shutil.copy(source, tree)
    path = os.path.join(tree, fault["file"])
    with open(path) as handle:
        text = handle.read()
    if text.count(fault["old"]) != 1:
        raise RuntimeError(f"{fault['name']}: the text to change occurs "
                           f"{text.count(fault['old'])} times in {fault['file']}")
    with open(path, "w") as handle:
        handle.write(text.replace(fault["old"], fault["new"]))
    return tree


def main():
    caught = 0
    for fault in FAULTS:
        try:
            tree = plant(fault)
        except (OSError, RuntimeError) as error:
            print(f"ERROR  {fault['name']}: {error}")
            return 2
        bench_dir = os.path.join(tree, "build")
        result = subprocess.run(["tools/run_bench.sh", fault["run"]], cwd=tree,
                                env={**os.environ, "BENCH_DIR": bench_dir},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = os.path.join(bench_dir, "verilator", fault["run"] + ".log")
        if not os.path.exists(log):
            print(f"ERROR  {fault['name']}: no log of run {fault['run']}")
            print(result.stdout[-2000:])
            return 2
        with open(log, errors="replace") as handle:
            fired = fault["message"] in handle.read()
        if result.returncode != 0 and fired:
            caught += 1
            print(f"CAUGHT {fault['name']:24s} run {fault['run']}: {fault['message']}")
        else:
            print(f"MISSED {fault['name']:24s} run {fault['run']}: exit {result.returncode}, "
                  f"assertion {'fired' if fired else 'not seen'}")
    print(f"GATE FAULTS {'PASS' if caught == len(FAULTS) else 'FAIL'}: {caught} of {len(FAULTS)} caught")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
