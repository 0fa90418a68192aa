#!/bin/bash
# ============================================================================
# run_xprop.sh
# Four-state control-output check on RTL or a netlist
# ============================================================================
#
# Usage: tools/run_xprop.sh [NETLIST]
# Without a netlist the RTL files of design.json are simulated. The run
# passes only when the simulator exits 0 and its last line is XPROP PASS.

set -euo pipefail

netlist=${1:+$(realpath -e "$1")}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${SIM:-poppy}
threads=${SIM_THREADS:-2}
work=build/dms/xprop
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

if [[ -n $netlist ]]; then
  design=("$netlist")
  log=$work/xprop_netlist.log
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  log=$work/xprop_rtl.log
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Kit cells run without their timing checks, and the SRAMs take the
# project's model.
status=0
"$simulator" sim --top xprop_tb --threads "$threads" --build-threads "$threads" \
  -nospecify -DFUNCTIONAL \
  tests/xprop_tb.sv "${design[@]}" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  tb/sram_2p_model_pkg.sv tb/sram_2p_model.sv \
  > "$log" 2>&1 || status=$?

grep -E "^XPROP" "$log" || true
if [[ $status -ne 0 || $(grep -v '^[[:space:]]*$' "$log" | tail -n 1) != "XPROP PASS" ]]; then
  [[ $status -ne 0 ]] && tail -n 20 "$log"
  echo "run_xprop: failed, see $log"
  exit 1
fi
