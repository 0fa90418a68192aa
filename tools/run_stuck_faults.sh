#!/bin/bash
# ============================================================================
# run_stuck_faults.sh
# Bench case runs of a netlist with planted stuck-at faults
# ============================================================================
#
# Usage: tools/run_stuck_faults.sh NETLIST FAULTS CASE SOURCE OUT
# NETLIST selects its fault by +stuck_fault=N. Case CASE of
# SOURCE/tests/cases runs on it with the bench of SOURCE/tb for faults 0 to
# FAULTS, each logged to OUT/runs/N.log. The caller judges each run.

set -euo pipefail

usage="usage: tools/run_stuck_faults.sh NETLIST FAULTS CASE SOURCE OUT"
[[ $# -eq 5 ]] || { echo "$usage" >&2; exit 2; }
netlist=$(realpath -e "$1")
faults=$2
case_name=$3
source=$(realpath -e "$4")
out=$(realpath -m "$5")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${SIM:-poppy}
threads=${SIM_THREADS:-2}
jobs=${JOBS:-2}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out/runs"
rm -rf "$out/runs"/*.log "$out/cache"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Kit cells run without their timing checks, and the SRAMs take the
# project's model. Every run has the same sources, so the build of run 0 is
# kept in the cache and the other runs take it from there, JOBS at a time.
run() {
  "$simulator" sim --top dms_tb --threads "$threads" --build-threads "$threads" \
    --cache "$out/cache" --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    "$source/tb/sram_2p_model_pkg.sv" "$source/tb/sram_2p_model.sv" \
    "$netlist" "$source/tb/dms_tb.sv" \
    "+test=$case_name" "+cases=$source/tests/cases/" "+stuck_fault=$1" \
    > "$out/runs/$1.log" 2>&1 || true
}
export -f run
export simulator threads out cells source netlist case_name

started=$(date +%s)
run 0
seq 1 "$faults" | xargs -r -P "$jobs" -I{} bash -c 'run {}'
echo "run_stuck_faults: $((faults + 1)) runs of case $case_name in $(( $(date +%s) - started )) s"
