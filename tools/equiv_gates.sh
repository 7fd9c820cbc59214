#!/bin/bash
# Kasos-TPG equivalence of the netlists before and after the clock gate copies
set -euo pipefail

before=$1
after=$2
out=$3
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"
cp "$before" "$work/in/before.v"
cp "$after" "$work/in/after.v"
echo "equiv-gates: $before against $after"

# pair the registers by name and let each gate copy pair with its original; no input held
cat > "$work/job.yaml" <<JOB
input_paths: ['in/before.v', 'in/after.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$LIB_SLOW', '$(realpath "$SRAM_LIB")']
registers: paired
mode: strict
cloned_gates: allow
clock: ['clk', 'reg_clk']
control_rule: off
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv-gates: eqcheck in $work"
cd "$work"
status=0
timeout $((EQUIV_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.log || true

# name each point that differs, then count the pairs of a pass
python3 - "$status" <<'PY'
import json, sys

status = int(sys.argv[1])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    print(f"equiv-gates: FAIL, no report ({error}), exit {status}")
    sys.exit(1)
for reason in report.get("reasons", []):
    detail = reason.get("detail", "")
    print(f"equiv-gates: differs at {detail.split(' ')[0]}" if ":" in detail.split(" ")[0]
          else f"equiv-gates: {reason.get('code', '')}: {detail}")
for difference in report.get("comparison", {}).get("differences", []):
    print(f"equiv-gates: differs at {difference}")
if status != 0 or report.get("verdict") != "EQUIVALENT":
    print(f"equiv-gates: FAIL, {report.get('verdict')} (exit {status}); see eqcheck.log")
    sys.exit(1)
registers = report["registers"]
paired, copies = registers["paired"], registers["clones"]
unpaired = registers["unpaired"]
stores = report["counted"]["stores"]
print(f"equiv-gates: {paired} registers and gates paired by name, {copies} gate copies paired "
      f"with their originals, unpaired {unpaired[0]} before and {unpaired[1]} after")
if stores[1] - stores[0] != copies or any(unpaired):
    print(f"equiv-gates: FAIL, the second netlist adds {stores[1] - stores[0]} registers, "
          f"not the {copies} gate copies alone")
    sys.exit(1)
print("equiv-gates: PASS, every gate copy matches its original and the netlists are equivalent")
PY
