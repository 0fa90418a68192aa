#!/bin/sh
# ============================================================================
# run_unit_backend.sh
# Back-end unit testbench in Poppy or Verilator
# ============================================================================
#
# Usage: tools/run_unit_backend.sh [-o DIR] [poppy|verilator|both] [+PLUSARG ...]
# Runs tb/unit/dms_backend_tb.sv through tools/run_unit.sh, with Poppy by
# default. Each simulator builds in DIR/<simulator>, by default in
# build/unit/dms_backend. The plusargs +runs=N and +seed=N set the number of
# random runs and the stimulus.

set -eu

tools=$(cd "$(dirname "$0")" && pwd)
output=""
simulators=poppy

if [ "${1:-}" = "-o" ]; then
  output=$2
  shift 2
fi

case ${1:-} in
  poppy|verilator)
    simulators=$1
    shift
    ;;
  both)
    simulators="poppy verilator"
    shift
    ;;
esac

for simulator in $simulators; do
  if [ -n "$output" ]; then
    "$tools/run_unit.sh" -s "$simulator" -o "$output/$simulator" dms_backend "$@"
  else
    "$tools/run_unit.sh" -s "$simulator" dms_backend "$@"
  fi
done
