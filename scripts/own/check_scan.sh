#!/bin/sh
level=$1
work=$2
shift 2
fail() {
  echo "CHECK scan FAIL $level: $*"
  exit 1
}
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$work"
rm -f "$work/sim" "$work/sim.log"

# CHAINS FROM THE NETLIST
python3 scripts/own/scan_chains.py "$level" "$work/chains.svh" "$@" > "$work/chains.log" || fail "$(tail -1 "$work/chains.log")"
python3 scripts/own/cell_models.py icarus "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || fail "no cell models"

# SHIFT
# Icarus with the function-only cell models: Verilator did not finish building the top's eight lane copies
# in 90 minutes
bench=tests/own/scan_lane_tb.sv
[ "$level" = det_top ] && bench=tests/own/scan_top_tb.sv
timeout ${SCAN_BUILD_TIMEOUT:-3600} iverilog -g2012 -o "$work/sim" -I "$work" -s "$(basename $bench .sv)" "$work/cells.v" \
  tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv "$@" tests/own/scan_checker.sv $bench \
  > "$work/build.log" 2>&1 || fail "Icarus build failed, see $work/build.log"
timeout ${SCAN_RUN_TIMEOUT:-5400} vvp -n "$work/sim" > "$work/sim.log" 2>&1
grep "^SCAN chain .* wrong" "$work/sim.log"
result=$(grep -E "^SCAN (PASS|FAIL)" "$work/sim.log")
case "$result" in
  "SCAN PASS"*) echo "CHECK scan PASS $level: ${result#SCAN PASS }"; exit 0 ;;
  "SCAN FAIL"*) fail "${result#SCAN FAIL }" ;;
  *) fail "the shift simulation did not finish, see $work/sim.log" ;;
esac
