#!/bin/sh
out=${FLAT_OUT:-build/own/flat}
limit=${FLAT_TIMEOUT:-7200}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.time
if [ ! -x /usr/bin/time ]; then
  echo "CHECK flat-timing FAIL /usr/bin/time is missing"
  exit 1
fi

# SESSIONS
# Corners carry the kit's and sign-off's names (SS, FF), which also name the parasitics files
failed=0
unfinished=0
reason=""
worst_setup=""
worst_hold=""
for mode in func south_off shift; do
  for corner in SS FF; do
    log=$out/${mode}_$corner.log
    usage=$out/${mode}_$corner.time
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PATHS=${FLAT_PATHS:-10} \
      FLAT_TOP_SPEF=$(printf "$FLAT_TOP_SPEF" "$corner") FLAT_LANE_SPEF=$(printf "$FLAT_LANE_SPEF" "$corner") \
      /usr/bin/time -v -o "$usage" timeout "$limit" sta -no_init -no_splash -exit scripts/own/flat_timing.tcl \
      > "$log" 2>&1
    status=$?
    seconds=$(awk -F': ' '/Elapsed \(wall clock\)/ {n = split($2, part, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + part[i]; printf "%d", s}' "$usage")
    peak=$(awk -F': ' '/Maximum resident set size/ {printf "%.1f", $2 / 1048576}' "$usage")
    echo "flat timing $mode $corner: ${seconds:-?} s, peak ${peak:-?} GB"

    # Unfinished session
    if [ $status -ne 0 ] || ! grep -q "^FLAT $mode $corner DONE" "$log"; then
      if [ $status -eq 124 ]; then
        cause="timed out after $limit s"
      else
        cause=$(grep -m1 -E 'ERROR|Error' "$log" | sed 's/^FLAT [a-z_]* [A-Z]* ERROR //')
        [ -z "$cause" ] && cause="exit $status, no error in the log"
      fi
      echo "flat timing $mode $corner did not finish: $cause"
      [ -z "$reason" ] && reason="$mode $corner: $cause"
      failed=1
      unfinished=$((unfinished + 1))
      continue
    fi

    # Slack
    grep "^FLAT $mode $corner \(setup\|hold\) worst" "$log"
    setup=$(awk '/^FLAT .* setup worst/ {print $6}' "$log")
    hold=$(awk '/^FLAT .* hold worst/ {print $6}' "$log")
    for value in "$setup" "$hold"; do
      if ! echo "$value" | grep -qE '^-?[0-9]+(\.[0-9]+)?$'; then
        echo "flat timing $mode $corner: unreadable slack '$value'"
        [ -z "$reason" ] && reason="$mode $corner: unreadable slack"
        failed=1
        unfinished=$((unfinished + 1))
        continue 2
      fi
    done
    if [ $corner = SS ] && awk "BEGIN {exit !($setup < 0)}"; then failed=1; fi
    if awk "BEGIN {exit !($hold < 0)}"; then failed=1; fi
    [ $corner = SS ] && worst_setup="$worst_setup $mode:$setup"
    worst_hold="$worst_hold $mode/$corner:$hold"
  done
done

# RESULT
result=PASS
[ $failed -ne 0 ] && result=FAIL
if [ $unfinished -gt 0 ]; then
  echo "CHECK flat-timing FAIL $unfinished of 6 sessions gave no result ($reason)"
else
  echo "CHECK flat-timing $result worst setup ps$worst_setup; worst hold ps$worst_hold"
fi
exit $failed
