#!/bin/bash
# ============================================================================
# run_sram_model.sh
# Project SRAM model against the kit's, pin for pin
# ============================================================================
#
# Usage: tools/run_sram_model.sh [SEED ...]
# tests/sram_model_tb.sv drives random pin activity into one macro, built
# once with the kit's model and once with the project's. Both printouts must
# be equal, in two states with Verilator and in four states, with unknown
# inputs, with the simulator. Default seeds 1 to 3.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${SIM:-poppy}
work=build/dms/sram_model
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seeds=("$@")
[[ ${#seeds[@]} -gt 0 ]] || seeds=(1 2 3)
mkdir -p "$work"

kit=(-v "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
own=(tb/sram_2p_model_pkg.sv tb/sram_2p_model.sv)

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

for model in kit own; do
  declare -n files=$model
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module sram_model_tb --Mdir "$work/$model" \
       -o sram_model_tb "${files[@]}" tests/sram_model_tb.sv > "$work/$model.build.log" 2>&1; then
    tail -n 20 "$work/$model.build.log"
    echo "SRAM MODEL FAIL: $model model does not build"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each printout must end with the closing line, so a run cut short fails.
failed=0
compare() {
  local name=$1
  if ! grep -q '^SRAM MODEL DONE' "$work/kit.$name.out" || ! grep -q '^SRAM MODEL DONE' "$work/own.$name.out"; then
    echo "FAIL  $name: a run did not finish"
    failed=$((failed + 1))
  elif ! cmp -s <(grep -v '^- ' "$work/kit.$name.out") <(grep -v '^- ' "$work/own.$name.out"); then
    echo "FAIL  $name: $(diff <(grep -v '^- ' "$work/kit.$name.out") <(grep -v '^- ' "$work/own.$name.out") | head -n 3 | tr '\n' ' ')"
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -c 'x' "$work/own.$name.out") lines with unknown bits"
  fi
}

for seed in "${seeds[@]}"; do
  for model in kit own; do
    "$work/$model/sram_model_tb" "+verilator+seed+$seed" > "$work/$model.two_state_$seed.out" 2>&1 || true
    declare -n files=$model
    "$simulator" sim --top sram_model_tb --seed "$seed" --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
      "${files[@]}" tests/sram_model_tb.sv +unknown > "$work/$model.four_state_$seed.out" 2>&1 || true
  done
  compare "two_state_$seed"
  compare "four_state_$seed"
done

if [[ $failed -ne 0 ]]; then
  echo "SRAM MODEL FAIL: $failed comparisons differ"
  exit 1
fi
echo "SRAM MODEL PASS: ${#seeds[@]} seeds in two and four states"
