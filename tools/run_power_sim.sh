#!/bin/bash
# ============================================================================
# run_power_sim.sh
# Netlist simulation dumping one power window
# ============================================================================
#
# Usage: tools/run_power_sim.sh NETLIST CASE FIRST_CYCLE END_CYCLE DUMP
# The simulator's report goes to standard output. The exit code is the
# simulator's own, and the caller judges the bench and window lines.

set -euo pipefail

usage="usage: tools/run_power_sim.sh NETLIST CASE FIRST_CYCLE END_CYCLE DUMP"
[[ $# -eq 5 ]] || { echo "$usage" >&2; exit 2; }
netlist=$(realpath -e "$1")
case_name=$2
first_cycle=$3
end_cycle=$4
dump=$(realpath -m "$5")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${SIM:-poppy}
threads=${SIM_THREADS:-2}
seed=${POWER_SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Kit cells run without their timing checks, and the SRAMs take the
# project's model. Scan inputs stay at 0, as the bench drives them. With
# POWER_SDF the cells take the delays of that file, and without it they
# switch at once.
period=()
if [[ -n ${POWER_PERIOD_NS:-} ]]; then
  period=("+period_ns=$POWER_PERIOD_NS")
fi

timing=(-nospecify)
if [[ -n ${POWER_SDF:-} ]]; then
  [[ -s $POWER_SDF ]] || { echo "run_power_sim: no delay file '$POWER_SDF'" >&2; exit 2; }
  timing=(-sdf "typ:power_tb.bench.dut=$(realpath -e "$POWER_SDF")" +notimingchecks)
fi

exec "$simulator" sim --top power_tb --threads "$threads" --build-threads "$threads" \
  --seed "$seed" --timescale 1ns/1ps "${timing[@]}" -DFUNCTIONAL \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  tb/sram_2p_model_pkg.sv tb/sram_2p_model.sv \
  "$netlist" tb/dms_tb.sv tests/power_tb.sv \
  "+test=$case_name" "+power_first=$first_cycle" "+power_end=$end_cycle" "+power_dump=$dump" "${period[@]}"
