#!/bin/sh
level=$1
source=$2
work=$3
shift 3
fail() {
  echo "CHECK reset-x FAIL $level $source: $*"
  exit 1
}
mkdir -p "$work"
rm -f "$work/sim" "$work/sim.log"
if [ "$source" = rtl ]; then
  [ $# -eq 0 ] || fail "a netlist was given with rtl, which elaborates the RTL itself"
  python3 scripts/own/elaborate.py "$level" "$work/$level.v" || fail "elaboration failed"
  set -- "$work/$level.v"
else
  [ $# -ge 1 ] || fail "no netlist given"
  for netlist in "$@"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
  done
  python3 scripts/own/cell_models.py kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || fail "no cell models"
  set -- "$work/cells.v" tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv "$@"
fi
bench=reset_x_lane_tb
[ "$level" = det_top ] && bench=reset_x_top_tb
iverilog -g2012 -o "$work/sim" -s $bench "$@" tests/own/$bench.sv > "$work/build.log" 2>&1 || \
  fail "Icarus build failed, see $work/build.log"
timeout ${RESET_X_TIMEOUT:-3600} vvp -n "$work/sim" > "$work/sim.log" 2>&1
grep "^RESETX unknown" "$work/sim.log" | head -3
result=$(grep -E "^RESETX (PASS|FAIL)" "$work/sim.log")
case "$result" in
  "RESETX PASS"*) echo "CHECK reset-x PASS $level $source: ${result#RESETX PASS }"; exit 0 ;;
  "RESETX FAIL"*) fail "${result#RESETX FAIL }" ;;
  *) fail "the simulation did not finish, see $work/sim.log" ;;
esac
