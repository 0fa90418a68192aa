#!/bin/bash
# ============================================================================
# power_cells.sh
# Sample cell power, Liberty tables against both engines
# ============================================================================
#
# Usage: scripts/power_cells.sh NETLIST SPEF DUMP
# POWER_ENGINE runs the analysis as the ratios do, POWER_CHECK_ENGINE is the
# second one, each an OpenROAD command line. Results go to POWER_CELLS_DIR.
# Exit 0 when every step ran, 2 when one could not.

set -euo pipefail

usage="usage: scripts/power_cells.sh NETLIST SPEF DUMP"
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CELLS ERROR: $*" >&2
  exit 2
}

[[ $# -eq 3 ]] || { echo "$usage" >&2; exit 2; }
netlist=$1
spef=$2
dump=$3
work=${POWER_CELLS_DIR:-build/dms/power_cells}
liberty=${POWER_LIBERTY:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[[ -n ${POWER_ENGINE:-} ]] || fail "POWER_ENGINE does not name the analysis command"
[[ -n ${POWER_CHECK_ENGINE:-} ]] || fail "POWER_CHECK_ENGINE does not name the second engine"
for file in "$netlist" "$spef" "$dump" "$liberty" scripts/power_cells.tcl \
            scripts/power_states.awk scripts/power_tables.tcl; do
  [[ -s $file ]] || fail "$file missing or empty"
done
mkdir -p "$work"
rm -f "$work"/cells.txt "$work"/pins.txt "$work"/states.txt "$work"/*.log "$work"/tables.rpt

# ----------------------------------------------------------------------------
# Both engines on the same samples
# ----------------------------------------------------------------------------

# The first engine picks the samples and writes the list that the second
# reads.
run_engine() {
  local name=$1 command=$2
  echo "Engine $name: $command"
  POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_DUMP=$dump POWER_CELL_LIST=$work/cells.txt \
    $command scripts/power_cells.tcl > "$work/$name.log" 2>&1 \
    || { tail -n 20 "$work/$name.log" >&2; fail "engine $name failed, see $work/$name.log"; }
  grep -q '^CELLS DONE' "$work/$name.log" || fail "engine $name did not finish, see $work/$name.log"
}

run_engine pnr "$POWER_ENGINE"
run_engine sta "$POWER_CHECK_ENGINE"
grep -v '^#' "$work/cells.txt"

# ----------------------------------------------------------------------------
# States at each transition
# ----------------------------------------------------------------------------

# Clock pin first, then the other pins of each sample
awk '
  $1 == "PIN" {
    if (!($2 in order)) { order[$2] = ++count; names[count] = $2 }
    if ($3 == "CLK" || $3 == "A") clock[$2] = $3
    else others[$2] = others[$2] " " $3
  }
  END {
    for (i = 1; i <= count; i++) {
      if (!(names[i] in clock)) exit 1
      print names[i], clock[names[i]] others[names[i]]
    }
  }
' "$work/pnr.log" > "$work/pins.txt" || fail "a sample has no clock or buffer input"

echo "Counting transitions in $dump"
awk -v cells="$work/pins.txt" -f scripts/power_states.awk "$dump" > "$work/states.txt" \
  || fail "transitions could not be counted"

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

tclsh scripts/power_tables.tcl "$liberty" "$work/states.txt" "$work/pnr.log" "$work/sta.log" \
  > "$work/tables.rpt" || { tail -n 5 "$work/tables.rpt" >&2; fail "table evaluation failed"; }
grep -q '^TABLES DONE' "$work/tables.rpt" || fail "table evaluation did not finish"
cat "$work/tables.rpt"
