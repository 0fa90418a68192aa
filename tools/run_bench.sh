#!/bin/bash
# ============================================================================
# run_bench.sh
# Top-level testbench runs on the RTL
# ============================================================================
#
# Usage: tools/run_bench.sh [-s verilator|poppy] [-b FILE] [-p PLUSARG] [TEST ...]
# Without a test name every run of design.json is made. A run passes only
# when the simulator exits 0 and its last line is BENCH PASS. BENCH_DIR
# moves the build and logs from build/dms/bench, and SRAM_MODEL=kit runs the
# kit's SRAM model in place of the project's. -b runs another bench of
# dms_top, whose module is named after its file, in place of the top-level
# one; its tests must be named. -p adds a plusarg to every run.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=verilator
threads=${SIM_THREADS:-4}
bench_file=
plusargs=()

while getopts s:b:p: option; do
  case $option in
    s) simulator=$OPTARG ;;
    b) bench_file=$OPTARG ;;
    p) plusargs+=("$OPTARG") ;;
    *) echo "usage: $0 [-s verilator|poppy] [-b FILE] [-p PLUSARG] [TEST ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

cd "$root"
top=dms_tb
if [[ -n $bench_file ]]; then
  top=$(basename "$bench_file" .sv)
  if [[ $# -eq 0 ]]; then
    echo "run_bench: name the tests of $bench_file" >&2
    exit 2
  fi
fi
work=${BENCH_DIR:-build/dms/bench}/$simulator${SRAM_MODEL:+_$SRAM_MODEL}${bench_file:+_$top}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

# The bench's files come first, since its package feeds the SRAM model.
mapfile -t design < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"][:-1] + d["files"] + d["bench"]["files"][-1:]))')
if [[ -n $bench_file ]]; then
  design[-1]=$bench_file
fi
if [[ $# -gt 0 ]]; then
  tests=("$@")
else
  mapfile -t tests < <(python3 -c 'import json; print("\n".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# Kit cells run without their timing checks. The SRAMs take the project's
# model, which the bench's faults reach, or with SRAM_MODEL=kit the kit's.
kit=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
if [[ ${SRAM_MODEL:-own} == kit ]]; then
  sram_model=(-v "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
              -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
else
  sram_model=(tb/sram_2p_model.sv)
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

case $simulator in
  verilator)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --top-module "$top" \
         --Mdir "$work/obj" -j "$threads" -o "$top" "${kit[@]}" "${design[@]}" "${sram_model[@]}" \
         > "$work/build.log" 2>&1; then
      tail -n 20 "$work/build.log" >&2
      echo "run_bench: build failed, see $work/build.log" >&2
      exit 1
    fi
    ;;
  poppy) ;;
  *)
    echo "run_bench: unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for test in "${tests[@]}"; do
  label=$test
  for plusarg in "${plusargs[@]}"; do
    label=$label,${plusarg#+}
  done
  log=$work/$label.log
  status=0
  started=$(date +%s.%N)
  case $simulator in
    verilator)
      "$work/obj/$top" "+test=$test" "${plusargs[@]}" > "$log" 2>&1 || status=$?
      ;;
    poppy)
      poppy sim --top "$top" --threads "$threads" --build-threads "$threads" \
        --timescale 1ns/1ps -nospecify -DFUNCTIONAL "${kit[@]}" "${design[@]}" "${sram_model[@]}" \
        "+test=$test" "${plusargs[@]}" > "$log" 2>&1 || status=$?
      ;;
  esac
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    printf "FAIL  %-10s %6.1f s  %s\n" "$label" "$seconds" "$log"
    grep -m 5 -i -e mismatch -e 'pulses' -e error "$log" || true
    failed=$((failed + 1))
  else
    printf "PASS  %-10s %6.1f s\n" "$label" "$seconds"
  fi
done

echo "$(( ${#tests[@]} - failed )) passed, $failed failed"
[[ $failed -eq 0 ]]
