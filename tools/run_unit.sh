#!/bin/sh
# ============================================================================
# run_unit.sh
# Build and run one unit testbench
# ============================================================================
#
# Usage: tools/run_unit.sh [-s verilator|poppy] [-o DIR] UNIT [+PLUSARG ...]
# UNIT names tb/unit/UNIT_tb.sv, whose top is UNIT_tb. RTL modules are found
# in rtl/ by name. The run passes only when the simulator exits 0 and the
# last line of the bench's own output is BENCH PASS.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=verilator
output=""
threads=${THREADS:-4}

while getopts s:o: option; do
  case $option in
    s) simulator=$OPTARG ;;
    o) output=$OPTARG ;;
    *) echo "usage: $0 [-s verilator|poppy] [-o DIR] UNIT [+PLUSARG ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -lt 1 ]; then
  echo "usage: $0 [-s verilator|poppy] [-o DIR] UNIT [+PLUSARG ...]" >&2
  exit 2
fi

unit=$1
shift
bench=$root/tb/unit/${unit}_tb.sv
output=${output:-$root/build/unit/$unit/$simulator}
log=$output/run.log

if [ ! -f "$bench" ]; then
  echo "FAIL: no testbench $bench" >&2
  exit 1
fi
if ! command -v "$simulator" >/dev/null 2>&1; then
  echo "FAIL: $simulator not found" >&2
  exit 1
fi

mkdir -p "$output"
cd "$root"

# Clock gates are kit cells, whose models run without their timing checks.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_udp=$cells/sg13g2_udp.v
kit_cells=$cells/sg13g2_stdcell.v

# ============================================================================
# Build and run
# ============================================================================

status=0
case $simulator in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal \
      -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL \
      --top-module "${unit}_tb" -y rtl +libext+.sv -v "$kit_udp" -v "$kit_cells" "$bench" \
      --Mdir "$output/obj" -j "$threads" > "$output/build.log" 2>&1 || status=$?
    if [ $status -ne 0 ]; then
      tail -20 "$output/build.log" >&2
      echo "FAIL: build of ${unit}_tb" >&2
      exit 1
    fi
    "$output/obj/V${unit}_tb" "$@" > "$log" 2>&1 || status=$?
    ;;
  poppy)
    poppy sim --timescale 1ns/1ps --threads "$threads" --top "${unit}_tb" \
      -y rtl +libext+.sv -v "$kit_udp" -v "$kit_cells" "$bench" "$@" > "$log" 2>&1 || status=$?
    ;;
  *)
    echo "FAIL: unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# ============================================================================
# Verdict
# ============================================================================

# Verilator's closing report lines start with "- "
cat "$log"
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  echo "FAIL: ${unit}_tb with $simulator (exit $status), log in $log" >&2
  exit 1
fi
echo "PASS: ${unit}_tb with $simulator"
