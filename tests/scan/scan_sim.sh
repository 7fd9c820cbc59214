#!/bin/bash
# Kasos-TPG scan shift simulation
set -uo pipefail

netlist=$1
chains=$2
out=$3

fail() {
  echo "scan: FAIL $*"
  exit 1
}

mkdir -p "$out"
rm -f "$out/lengths.args" "$out/sim.log"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain file at $chains"
echo "scan: netlist $netlist"

# check the chain file against the netlist and take the lengths
python3 tests/scan/chains.py --chains "$chains" --netlist "$netlist" --plusargs "$out/lengths.args" \
  || fail "the chain file does not fit the netlist"

# shift, then leave shift and read ID
echo "scan: simulating from an unknown state, log in $out/sim.log"
timeout "$SIM_TIMEOUT" $SIM_RUN kasos_tpg_scan_tb $GATE_MODELS "$SRAM_MODEL" "$netlist" tests/scan/scan_tb.sv \
  -f "$out/lengths.args" 2>&1 | tee "$out/sim.log" | grep --line-buffered "^scan: "
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "the simulation ran out of its $SIM_TIMEOUT s"
[ "$status" -eq 0 ] || fail "the simulation ended with exit $status"
if grep -Eq "$SIM_ERRORS" "$out/sim.log"; then
  fail "the simulation log holds errors"
fi
grep -qx "scan: PASS" "$out/sim.log" || fail "the bench did not report PASS"
