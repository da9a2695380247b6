#!/bin/sh
out=${FLAT_OUT:-build/own/flat}
mkdir -p "$out"
rm -f "$out"/*.log
failed=0
unfinished=0
reason=""
worst_setup=""
worst_hold=""
for mode in func south_off shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PATHS=${FLAT_PATHS:-10} \
      FLAT_TOP_SPEF=$(printf "$FLAT_TOP_SPEF" "$corner") FLAT_LANE_SPEF=$(printf "$FLAT_LANE_SPEF" "$corner") \
      timeout ${FLAT_TIMEOUT:-7200} sta -no_init -no_splash -exit scripts/own/flat_timing.tcl > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^FLAT $mode $corner DONE" "$log"; then
      echo "flat timing $mode $corner did not finish (exit $status): $(grep -m1 -E 'ERROR|Error' "$log")"
      [ -z "$reason" ] && reason=$(grep -m1 -E 'ERROR|Error' "$log" | sed 's/^FLAT [a-z_]* [a-z]* ERROR //')
      failed=1
      unfinished=$((unfinished + 1))
      continue
    fi
    grep "^FLAT $mode $corner \(setup\|hold\) worst" "$log"
    setup=$(awk '/^FLAT .* setup worst/ {print $5}' "$log")
    hold=$(awk '/^FLAT .* hold worst/ {print $5}' "$log")
    if [ $corner = slow ] && awk "BEGIN {exit !($setup < 0)}"; then failed=1; fi
    if awk "BEGIN {exit !($hold < 0)}"; then failed=1; fi
    [ $corner = slow ] && worst_setup="$worst_setup $mode:$setup"
    worst_hold="$worst_hold $mode/$corner:$hold"
  done
done
result=PASS
[ $failed -ne 0 ] && result=FAIL
if [ $unfinished -gt 0 ]; then
  echo "CHECK flat-timing FAIL $unfinished of 6 sessions did not finish (${reason:-no reason in the log})"
else
  echo "CHECK flat-timing $result worst setup ps$worst_setup; worst hold ps$worst_hold"
fi
exit $failed
