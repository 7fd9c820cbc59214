#!/usr/bin/env bash
# Kasos-TPG elaboration by engine count

cd "$(dirname "$0")/.."
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
out=build/elaborate
mkdir -p "$out"
status=0

# a port-only view of the kit's clock gate cell, which elaboration needs and lint ignores inside
cat > "$out/cells.v" <<'CELLS'
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
CELLS

# elaborate each allowed engine count, then one past the limit, which must stop
for engines in 1 2 3 4; do
    log=$out/engines_$engines.log
    if timeout 300 verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Wno-MODDUP \
        -Irtl --top-module kasos_tpg -GFIT_ENGINES=$engines "$out/cells.v" tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $files > "$log" 2>&1; then
        result=elaborates
    else
        result=stops
    fi
    if [ $engines -le 3 ] && [ $result = elaborates ]; then
        echo "elaborate: FIT_ENGINES = $engines elaborates"
    elif [ $engines -eq 4 ] && [ $result = stops ] && grep -q "passes 352" "$log"; then
        echo "elaborate: FIT_ENGINES = 4 stops: $(grep -o 'FIT_ENGINES = 4.*passes 352' "$log" | head -1)"
    else
        echo "elaborate: FAIL, FIT_ENGINES = $engines $result; see $log"
        status=1
    fi
done
exit $status
