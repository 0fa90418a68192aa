#!/bin/bash
# ============================================================================
# power_ratios.sh
# Power windows from the bench cases, then the ratios
# ============================================================================
#
# Usage: scripts/power_ratios.sh NETLIST [SPEF]
# POWER_ENGINE is the OpenROAD command line that runs the analysis script.
# Exit 0 when both ratios meet their limits, 1 when one misses, 2 when the
# measurement cannot be made. POWER_DIR moves the results from
# build/dms/power, and POWER_KEEP_DUMPS=1 keeps the activity dumps.
# POWER_SCENES names more cases of 20 output rows, each measured from its
# first to its last output beat and reported beside full load.
# The memory self-test is measured over the first test of the case mbist,
# from the cycle in which mbist_run rises to the cycle of mbist_done.

set -euo pipefail

usage="usage: scripts/power_ratios.sh NETLIST [SPEF]"
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "POWER ERROR: $*" >&2
  exit 2
}

[[ $# -ge 1 && $# -le 2 ]] || { echo "$usage" >&2; exit 2; }
netlist=$1
spef=${2:-}
work=${POWER_DIR:-build/dms/power}
engine=${POWER_ENGINE:-}
rows=20
row_beats=960

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[[ -n $engine ]] || fail "POWER_ENGINE does not name the analysis command"
[[ -s $netlist ]] || fail "netlist missing or empty: '$netlist'"
[[ -z $spef || -s $spef ]] || fail "parasitics missing or empty: '$spef'"
for file in tests/cases/fullload.stim.hex tests/cases/fullload.exp.hex \
            tests/cases/dark.stim.hex tests/cases/dark.exp.hex \
            tests/cases/mbist.stim.hex \
            tb/dms_tb.sv tests/power_tb.sv scripts/power_ratios.tcl; do
  [[ -s $file ]] || fail "$file missing or empty"
done
mkdir -p "$work/inputs"

# The simulation and the analysis read copies, so that a layout rebuilt
# meanwhile cannot mix two netlists in one measurement.
cp "$netlist" "$work/inputs/$(basename "$netlist")"
netlist=$work/inputs/$(basename "$netlist")
if [[ -n $spef ]]; then
  cp "$spef" "$work/inputs/$(basename "$spef")"
  spef=$work/inputs/$(basename "$spef")
fi
sha256sum "$netlist" ${spef:+"$spef"}

# ----------------------------------------------------------------------------
# Case timing
# ----------------------------------------------------------------------------

# Prints the first and last output beat cycle, the beat count, the row
# period and the case's end cycle. Stimulus lines hold the idle cycles in
# bits 79:64 and the command in bits 63:56, expected lines the cycle in bits
# 159:128.
hex_function='
  function hex(text,    value, position) {
    value = 0
    for (position = 1; position <= length(text); position++)
      value = value * 16 + index("0123456789abcdef", tolower(substr(text, position, 1))) - 1
    return value
  }
'

case_timing() {
  local name=$1
  local end_cycle
  end_cycle=$(awk "$hex_function"'
    /^\/\// || NF == 0 { next }
    {
      cycle += hex(substr($1, 1, 4))
      command = substr($1, 5, 2)
      if (command == "02") { print cycle; found = 1; exit }
      if (command == "00") cycle += 1
      else if (command == "01") cycle += hex(substr($1, 17, 4))
      else exit 1
    }
    END { if (!found) exit 1 }
  ' "tests/cases/$name.stim.hex") || fail "tests/cases/$name.stim.hex has no end line or an unknown command"

  awk -v rows=$rows -v row_beats=$row_beats -v end_cycle="$end_cycle" "$hex_function"'
    /^\/\// || NF == 0 { next }
    substr($1, 1, 8) == "ffffffff" { next }
    {
      cycle[count++] = hex(substr($1, 1, 8))
    }
    END {
      if (count != rows * row_beats) exit 1
      print cycle[0], cycle[count - 1], count, cycle[row_beats] - cycle[0], end_cycle
    }
  ' "tests/cases/$name.exp.hex" || fail "tests/cases/$name.exp.hex does not hold $rows output rows"
}

timing=$(case_timing fullload) || exit 2
read -r full_first full_last full_beats full_period full_end <<< "$timing"
timing=$(case_timing dark) || exit 2
read -r dark_first dark_last dark_beats dark_period dark_end <<< "$timing"

scenes=(${POWER_SCENES:-})
declare -A scene_first scene_last scene_beats
for scene in "${scenes[@]}"; do
  case $scene in
    fullload|blanking|dark) fail "scene $scene is already measured" ;;
  esac
  for file in "tests/cases/$scene.stim.hex" "tests/cases/$scene.exp.hex"; do
    [[ -s $file ]] || fail "$file missing or empty"
  done
  timing=$(case_timing "$scene") || exit 2
  read -r first last beats period end <<< "$timing"
  scene_first[$scene]=$first
  scene_last[$scene]=$last
  scene_beats[$scene]=$beats
done

# The bench's mbist run raises mbist_run in cycle 30, and mbist_done is
# high 19,209 cycles later (interface datasheet, section 12.2).
selftest_first=30
selftest_end=$((selftest_first + 19209))

# Full load runs from the first to the last output beat, blanking for the
# 20 row periods after that, and the dark scene over its 20 output rows.
blank_first=$((full_last + 1))
blank_end=$((blank_first + rows * full_period))
[[ $blank_end -le $full_end ]] || fail "fullload case ends at cycle $full_end, before the blanking window ($blank_end)"

windows=$work/windows.txt
{
  echo "# Generated by scripts/power_ratios.sh from tests/cases: name, dump, first cycle, end cycle, output beats"
  echo "fullload $work/fullload.vcd $full_first $((full_last + 1)) $full_beats"
  echo "blanking $work/blanking.vcd $blank_first $blank_end 0"
  echo "dark     $work/dark.vcd $dark_first $((dark_last + 1)) $dark_beats"
  for scene in "${scenes[@]}"; do
    echo "$scene $work/$scene.vcd ${scene_first[$scene]} $((scene_last[$scene] + 1)) ${scene_beats[$scene]}"
  done
  echo "selftest $work/selftest.vcd $selftest_first $selftest_end 0"
} > "$windows"
echo "Row periods: fullload $full_period, dark $dark_period clocks"
grep -v '^#' "$windows"

# ----------------------------------------------------------------------------
# Simulation of each window
# ----------------------------------------------------------------------------

# Keeps the dump up to the window's end, where the testbench turns dumping
# off, and counts the clock edges and value changes inside it.
cut_window() {
  local raw=$1 dump=$2
  awk -v out="$dump" '
    /^\$var/ && $5 == "clk" && clock == "" { clock = $4 }
    /^\$enddefinitions/ { body = 1 }
    /^\$dumpoff/ { exit }
    {
      print > out
      if (!body) next
      if (substr($0, 1, 1) == "#") { stamps++; next }
      if ($0 ~ /^\$/) next
      changes++
      if (clock != "" && length($0) == length(clock) + 1 && substr($0, 2) == clock) edges++
    }
    END { printf "%d %d %d\n", stamps, changes, edges }
  ' "$raw"
}

simulate() {
  local case_name=$1 window=$2 first=$3 end=$4
  local log=$work/$window.sim.log
  local raw=$work/$window.raw.vcd
  local dump=$work/$window.vcd
  local cycles=$((end - first))

  echo "Simulating $case_name for window $window, cycles $first to $end"
  rm -f "$raw" "$dump"
  tools/run_power_sim.sh "$netlist" "$case_name" "$first" "$end" "$raw" > "$log" 2>&1 \
    || { tail -n 20 "$log" >&2; fail "simulation of $window failed, see $log"; }

  grep -E '^(CASE|POWER|BENCH)' "$log" || true
  grep -q '^POWER WINDOW first' "$log" || fail "window $window never started, see $log"
  grep -q '^POWER WINDOW end' "$log" || fail "window $window never ended, see $log"
  grep -q '^BENCH PASS' "$log" || fail "bench failed in window $window, see $log"
  [[ -s $raw ]] || fail "no activity dump for window $window"

  local counts stamps changes edges
  counts=$(cut_window "$raw" "$dump") || fail "dump of window $window could not be cut"
  read -r stamps changes edges <<< "$counts"
  rm -f "$raw"
  echo "Window $window: $stamps time steps, $changes value changes, $edges clock edges"
  if [[ $changes -eq 0 || $((edges - 2 * cycles)) -gt 2 || $((2 * cycles - edges)) -gt 2 ]]; then
    fail "window $window has no or wrong activity: $edges clock edges for $cycles cycles"
  fi
}

simulate fullload fullload "$full_first" "$((full_last + 1))"
simulate fullload blanking "$blank_first" "$blank_end"
simulate dark dark "$dark_first" "$((dark_last + 1))"
for scene in "${scenes[@]}"; do
  simulate "$scene" "$scene" "${scene_first[$scene]}" "$((scene_last[$scene] + 1))"
done
simulate mbist selftest "$selftest_first" "$selftest_end"

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

status=0
POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_WINDOWS=$windows POWER_REPORT_DIR=$work \
  $engine scripts/power_ratios.tcl > "$work/power_ratios.log" 2>&1 || status=$?
grep -E '^(FIGURE|PASS|FAIL|POWER)' "$work/power_ratios.log" || true

if [[ ${POWER_KEEP_DUMPS:-0} != 1 ]]; then
  rm -f "$work"/fullload.vcd "$work"/blanking.vcd "$work"/dark.vcd "$work"/selftest.vcd
  for scene in "${scenes[@]}"; do
    rm -f "$work/$scene.vcd"
  done
fi

verdict=$(grep -E '^POWER (PASS|FAIL)$' "$work/power_ratios.log" | tail -n 1 || true)
case "$verdict:$status" in
  "POWER PASS:0") exit 0 ;;
  "POWER FAIL:1") exit 1 ;;
  *)
    tail -n 20 "$work/power_ratios.log" >&2
    fail "power analysis did not finish, see $work/power_ratios.log"
    ;;
esac
