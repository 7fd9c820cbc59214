#!/bin/bash
# Kasos-TPG clock skew and insertion delay by corner and mode
set -uo pipefail

layout=$1
spef_dir=$2
out=$3

corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
modes=(func shift)

mkdir -p "$out"
rm -f "$out"/*.rows "$out"/*.log "$out/clock_report.txt"
if [ ! -s "$layout" ]; then
  echo "clock: FAIL no layout at $layout"
  exit 1
fi
echo "clock: layout $layout"

# time each corner and mode in a run of its own
failed=0
for corner in "${corners[@]}"; do
  lib=$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib
  spef=$spef_dir/$corner.spef
  if [ -s "$spef" ] && [ "$spef" -nt "$layout" ]; then
    echo "clock: $corner: parasitics from $spef"
  else
    echo "clock: $corner: no extraction newer than the layout, parasitics estimated from the placement"
    spef=
  fi
  for mode in "${modes[@]}"; do
    name=${corner}_$mode
    if [ ! -s "$lib" ]; then
      echo "clock: FAIL $name: no Liberty at $lib"
      failed=1
      continue
    fi
    CLOCK_LAYOUT=$layout CLOCK_LIB=$lib CLOCK_SPEF=$spef CLOCK_SDC=constraints/$DESIGN.$mode.sdc \
      CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_ROWS=$out/$name.rows \
      timeout "$CLOCK_TIMEOUT" $CLOCK_RUN tests/clock/clock_latency.tcl > "$out/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || grep -Eq "$LAYOUT_ERRORS" "$out/$name.log" || [ "$(wc -l < "$out/$name.rows" 2>/dev/null)" != 2 ]; then
      echo "clock: FAIL $name could not be read (exit $status, 124 for the time-out, see $out/$name.log)"
      failed=1
      continue
    fi
    echo "clock: $name timed"
  done
done

# one table of all runs
format="%-13s %-6s %-8s %-11s %6s %7s %7s %7s %7s %6s %7s %7s %7s\n"
{
  echo "Clock latency in ns at the rising edge, without derates"
  echo "layout: $layout"
  printf "%-42s%-39s%s\n" "" "registers" "SRAM clock pins"
  printf "$format" corner mode clock parasitics count min mean max skew count min mean max
  for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
      rows=$out/${corner}_$mode.rows
      [ -s "$rows" ] || continue
      while read -r -a row; do
        printf "$format" "${row[@]}"
      done < "$rows"
    done
  done
} > "$out/clock_report.txt"
cat "$out/clock_report.txt"
exit $failed
