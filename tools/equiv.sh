#!/bin/bash
# Kasos-TPG equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
out=$2
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"

# write the reference from the RTL, without the scan outputs that the layout rewires
echo "equiv: reference from the RTL"
gatesyn ref --top "$DESIGN" --lib "$LIB_SLOW" --lib "$SRAM_LIB" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# copy the netlist with the scan outputs made internal
echo "equiv: netlist $netlist"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(p for p in ports if p != "scan_out")
rest = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
if grep -q "output .*scan_out" "$work/in/netlist.v"; then
  echo "equiv: scan_out is still an output of the netlist copy" >&2
  exit 1
fi

# compare in functional mode: scan shift held off, both clocks listed
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$LIB_SLOW', '$(realpath "$SRAM_LIB")']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$(realpath "$STAGES")']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: eqcheck in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equiv: PASS, the netlist equals the RTL" ;;
  1) echo "equiv: FAIL, the netlist differs from the RTL (see $work/report.json)" ;;
  *) echo "equiv: FAIL, no answer (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
