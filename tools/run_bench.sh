#!/bin/bash
# ============================================================================
# run_bench.sh
# Top-level testbench runs on the RTL
# ============================================================================
#
# Usage: tools/run_bench.sh [-s verilator|poppy] [TEST ...]
# Without a test name every run of design.json is made. A run passes only
# when the simulator exits 0 and its last line is BENCH PASS. BENCH_DIR
# moves the build and logs from build/dms/bench.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=verilator
threads=${SIM_THREADS:-4}

while getopts s: option; do
  case $option in
    s) simulator=$OPTARG ;;
    *) echo "usage: $0 [-s verilator|poppy] [TEST ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

cd "$root"
work=${BENCH_DIR:-build/dms/bench}/$simulator
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

mapfile -t design < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
if [[ $# -gt 0 ]]; then
  tests=("$@")
else
  mapfile -t tests < <(python3 -c 'import json; print("\n".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# Kit cells and the SRAM model run without their timing checks.
kit=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v"
     -v "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
     -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

case $simulator in
  verilator)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --top-module dms_tb \
         --Mdir "$work/obj" -j "$threads" -o dms_tb "${kit[@]}" "${design[@]}" \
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
  log=$work/$test.log
  status=0
  started=$(date +%s.%N)
  case $simulator in
    verilator)
      "$work/obj/dms_tb" "+test=$test" > "$log" 2>&1 || status=$?
      ;;
    poppy)
      poppy sim --top dms_tb --threads "$threads" --build-threads "$threads" \
        --timescale 1ns/1ps -nospecify -DFUNCTIONAL "${kit[@]}" "${design[@]}" \
        "+test=$test" > "$log" 2>&1 || status=$?
      ;;
  esac
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    printf "FAIL  %-10s %6.1f s  %s\n" "$test" "$seconds" "$log"
    grep -m 5 -e MISMATCH -e 'pulses' "$log" || true
    failed=$((failed + 1))
  else
    printf "PASS  %-10s %6.1f s\n" "$test" "$seconds"
  fi
done

echo "$(( ${#tests[@]} - failed )) passed, $failed failed"
[[ $failed -eq 0 ]]
