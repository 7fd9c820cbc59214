#!/bin/bash
# Kasos-TPG four-state simulation of the RTL and the synthesized netlist
set -uo pipefail

netlist=$1
out=$2
frames=$3

mkdir -p "$out"
failed=0

# run the bench on one view: name, then sources
run() {
  local name=$1
  shift
  local log=$out/$name.log
  rm -f "$log"
  for source in "$@"; do
    if [ ! -s "$source" ]; then
      echo "fourstate: FAIL $name: no source $source"
      return 1
    fi
  done
  echo "fourstate: $name, log in $log"
  timeout "$SIM_TIMEOUT" $SIM_RUN kasos_tpg_fourstate_tb $GATE_MODELS "$SRAM_MODEL" "$@" \
    tests/fourstate/fourstate_tb.sv +frames="$frames" 2>&1 | tee "$log" | grep --line-buffered "^fourstate: "
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 124 ]; then
    echo "fourstate: FAIL $name: the simulation ran out of its $SIM_TIMEOUT s"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "fourstate: FAIL $name: the simulation ended with exit $status"
    return 1
  fi
  if grep -Eq "$SIM_ERRORS" "$log"; then
    echo "fourstate: FAIL $name: the simulation log holds errors"
    return 1
  fi
  if ! grep -qx "fourstate: PASS" "$log"; then
    echo "fourstate: FAIL $name: the bench did not report PASS"
    return 1
  fi
  echo "fourstate: $name passed"
}

run rtl $RTL_FILES || failed=1
run netlist "$netlist" || failed=1
exit $failed
