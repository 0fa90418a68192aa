#!/bin/bash
# ============================================================================
# glitch_share.sh
# Glitch share of two rows of each scene, from timed simulation
# ============================================================================
#
# Usage: scripts/glitch_share.sh NETLIST SPEF WINDOWS
# WINDOWS is the window table that make power writes. The first two output
# rows of the full-load and dark windows are simulated twice, without
# delays and with the typical-corner delays of the routed netlist, and both
# dumps are analysed alike. Exit 0 when every figure was measured, 2 when a
# step failed. POWER_ENGINE is the OpenROAD command line.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "GLITCH ERROR: $*" >&2
  exit 2
}

[[ $# -eq 3 ]] || fail "usage: scripts/glitch_share.sh NETLIST SPEF WINDOWS"
netlist=$1
spef=$2
windows=$3
work=${GLITCH_DIR:-build/dms/glitch}
engine=${POWER_ENGINE:-}
rows=2
row_beats=960
window_rows=20

[[ -n $engine ]] || fail "POWER_ENGINE does not name the analysis command"
for file in "$netlist" "$spef" "$windows"; do
  [[ -s $file ]] || fail "$file missing or empty"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

sdf=$work/dms_typ.sdf
SDF_NETLIST=$netlist SDF_SPEF=$spef SDF_OUTPUT=$sdf $engine scripts/write_sdf.tcl > "$work/sdf.log" 2>&1 \
  || { tail -n 20 "$work/sdf.log" >&2; fail "delays not written, see $work/sdf.log"; }
grep -q '^SDF written' "$work/sdf.log" || fail "delays not written, see $work/sdf.log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Two rows from the window's first output beat. The window spans 19 row
# periods and one row of beats.
pids=()
table=$work/windows.txt
: > "$table"
for scene in fullload dark; do
  read -r name dump first end beats < <(grep "^$scene " "$windows") || fail "no $scene window in $windows"
  span=$((end - first - row_beats))
  (( span > 0 && span % (window_rows - 1) == 0 )) || fail "$scene window of $((end - first)) cycles is not $window_rows rows"
  period=$((span / (window_rows - 1)))
  short_end=$((first + (rows - 1) * period + row_beats))
  echo "$scene $first $short_end $((rows * row_beats))" >> "$table"
  for timing in zero timed; do
    sdf_file=
    [[ $timing == timed ]] && sdf_file=$sdf
    (POWER_SDF=$sdf_file tools/run_power_sim.sh "$netlist" "$scene" "$first" "$short_end" \
       "$work/$scene.$timing.raw.vcd" > "$work/$scene.$timing.log" 2>&1) &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# The dump stops at the window's end, and the rest of the case is cut off.
for scene in fullload dark; do
  for timing in zero timed; do
    log=$work/$scene.$timing.log
    grep -q '^POWER WINDOW first' "$log" || fail "$scene $timing: window never started, see $log"
    grep -q '^POWER WINDOW end' "$log" || fail "$scene $timing: window never ended, see $log"
    raw=$work/$scene.$timing.raw.vcd
    [[ -s $raw ]] || fail "$scene $timing: no dump"
    awk '/^\$dumpoff/ { exit } { print }' "$raw" > "$work/$scene.$timing.vcd"
    rm -f "$raw"
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    echo "GLITCH bench $scene $timing: ${verdict:-no verdict}"
  done

  # Delays show as time steps between the clock edges and the input
  # changes. A timed dump with no more steps than the untimed one was not
  # timed, and no share can be taken from it.
  steps_zero=$(grep -c '^#[0-9]' "$work/$scene.zero.vcd" || true)
  steps_timed=$(grep -c '^#[0-9]' "$work/$scene.timed.vcd" || true)
  echo "GLITCH steps $scene: $steps_zero without delays, $steps_timed with them"
  (( steps_timed > steps_zero )) || fail "$scene: the timed dump has no more time steps than the untimed one, so the simulator applied no delays"
done

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

GLITCH_NETLIST=$netlist GLITCH_SPEF=$spef GLITCH_DIR=$work GLITCH_WINDOWS=$table \
  $engine scripts/glitch_share.tcl > "$work/glitch_share.log" 2>&1 \
  || { tail -n 20 "$work/glitch_share.log" >&2; fail "analysis failed, see $work/glitch_share.log"; }
grep -E '^GLITCH' "$work/glitch_share.log" || fail "analysis printed no figure"
grep -q '^GLITCH DONE' "$work/glitch_share.log" || fail "analysis did not finish"
