#!/bin/sh
# Runs every run of the lane bench on a lane of another MAC cell count: run.sh [MAC_CELLS]; LANE_WORK names the build folder
set -e
cells=${1:-5}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LANE_WORK:-$root/build/lane_cells/cells_$cells}
mkdir -p "$work"
cd "$root"

# The bench instantiates the lane with its default parameters, so a copy sets the count
sed "s/^  det_lane dut (/  det_lane #(.MAC_CELLS($cells)) dut (/" tb/det_lane_tb.sv >"$work/det_lane_tb.sv"
if [ "$(grep -c "det_lane #(.MAC_CELLS($cells)) dut (" "$work/det_lane_tb.sv")" -ne 1 ]; then
  echo "run.sh: no lane instance named dut in tb/det_lane_tb.sv"
  exit 1
fi

files=$(python3 -c 'import json; d = json.load(open("designs/det_lane.json")); print(" ".join(d["files"] + d["bench"]["files"][:-1]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module det_lane_tb \
  --Mdir "$work/obj" -o det_lane_tb $files "$work/det_lane_tb.sv" >"$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  exit 1
}

period=$(python3 -c 'import json; print(json.load(open("designs/det_lane.json"))["clocks"][0]["period_ns"])')
failed=0
python3 -c 'import json; print("\n".join(json.load(open("designs/det_lane.json"))["bench"]["plusargs"]))' >"$work/runs"
while read -r run; do
  log="$work/$(echo "$run" | tr -c 'a-z0-9_\n' '_').log"
  status=0
  "$work/obj/det_lane_tb" $run +period_ns="$period" >"$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "MAC_CELLS=$cells $run: pass"
  else
    echo "MAC_CELLS=$cells $run: FAIL ($log)"
    failed=1
  fi
done <"$work/runs"
exit $failed
