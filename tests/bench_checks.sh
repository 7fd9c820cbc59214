#!/bin/bash
# Kasos-TPG testbench runs with the bound RTL checks
set -uo pipefail

out=$1
checks=${2:-tb/kasos_tpg_checks.sv}
rtl=${3:-$RTL_FILES}

mkdir -p "$out"
failed=0
runs=0

# list the bench's runs from the design description, then the extra bench's
# runs that the sign-off configuration adds
mapfile -t plusargs < <(python3 - <<'END'
import json
import tomllib
runs = json.load(open("design.json"))["bench"]["plusargs"]
with open("signoff/kasos_tpg.toml", "rb") as toml:
    for bench in tomllib.load(toml).get("extra_bench", []):
        runs += [run for run in bench["plusargs"] if run not in runs]
print("\n".join(runs))
END
)
if [ "${#plusargs[@]}" -eq 0 ]; then
  echo "bench-checks: FAIL no runs listed in design.json"
  exit 1
fi

# run each with the checks compiled in
for args in "${plusargs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log=$out/$name.log
  runs=$((runs + 1))
  # shellcheck disable=SC2086
  timeout "$SIM_TIMEOUT" $SIM_RUN kasos_tpg_tb $GATE_MODELS "$SRAM_MODEL" $rtl tb/kasos_tpg_tb.sv "$checks" \
    $args > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "bench-checks: FAIL $name: the simulation ran out of its $SIM_TIMEOUT s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ]; then
    echo "bench-checks: FAIL $name: exit $status, first error: $(grep -m1 -iE "error|BENCH FAIL" "$log")"
    failed=$((failed + 1))
  elif grep -Eq "$SIM_ERRORS|BENCH FAIL" "$log"; then
    echo "bench-checks: FAIL $name: the log holds errors"
    failed=$((failed + 1))
  elif ! grep -qx "BENCH PASS" "$log"; then
    echo "bench-checks: FAIL $name: the bench did not report BENCH PASS"
    failed=$((failed + 1))
  else
    echo "bench-checks: $name passed, $(grep -c '^frame phase: ' "$log") frame starts from waiting checked"
  fi
done

echo "bench-checks: $((runs - failed)) of $runs runs passed, logs in $out"
test "$failed" -eq 0
