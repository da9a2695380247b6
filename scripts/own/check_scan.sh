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
rm -rf "$work/obj" "$work/sim.log"

# CHAINS FROM THE NETLIST
python3 scripts/own/scan_chains.py "$level" "$work/chains.svh" "$@" > "$work/chains.log" || fail "$(tail -1 "$work/chains.log")"
python3 scripts/own/cell_models.py kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || fail "no cell models"

# SHIFT
bench=tests/own/scan_lane_tb.sv
[ "$level" = det_top ] && bench=tests/own/scan_top_tb.sv
# The shift runs for seconds only, so the C++ is compiled without optimization
timeout ${SCAN_BUILD_TIMEOUT:-5400} verilator --binary --timing -j ${SCAN_JOBS:-2} -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --top-module "$(basename $bench .sv)" -Mdir "$work/obj" -I"$work" "$work/cells.v" \
  tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv "$@" tests/own/scan_checker.sv $bench \
  > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
timeout ${SCAN_RUN_TIMEOUT:-1800} "$work/obj/V$(basename $bench .sv)" > "$work/sim.log" 2>&1
grep "^SCAN chain .* wrong" "$work/sim.log"
result=$(grep -E "^SCAN (PASS|FAIL)" "$work/sim.log")
case "$result" in
  "SCAN PASS"*) echo "CHECK scan PASS $level: ${result#SCAN PASS }"; exit 0 ;;
  "SCAN FAIL"*) fail "${result#SCAN FAIL }" ;;
  *) fail "the shift simulation did not finish, see $work/sim.log" ;;
esac
