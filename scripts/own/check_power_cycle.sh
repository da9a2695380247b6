#!/bin/sh
source=$1
work=$2
shift 2
fail() {
  echo "CHECK power-cycle FAIL $source: $*"
  exit 1
}
mkdir -p "$work"
rm -f "$work/sim" "$work/sim.log"
python3 scripts/own/power_cycle_case.py "$work" || fail "no case from the model"
if [ "$source" = rtl ]; then
  # an elaboration may be given instead of the one made here
  if [ $# -eq 1 ]; then
    cp "$1" "$work/det_top.v" || fail "no elaboration $1"
  else
    python3 scripts/own/elaborate.py det_top "$work/det_top.v" || fail "elaboration failed"
  fi
  python3 scripts/own/power_hooks.py rtl "$work/hooks.svh" "$work/det_top.v" "$work/det_top.v" > "$work/hooks.log" || \
    fail "$(tail -1 "$work/hooks.log")"
  set -- "$work/det_top.v"
else
  # hooks may be given instead of the ones made here
  [ $# -eq 2 ] || [ $# -eq 3 ] || fail "the top's and the lane's netlists are needed"
  for netlist in "$1" "$2"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
  done
  python3 scripts/own/power_hooks.py netlist "$work/hooks.svh" "$1" "$2" > "$work/hooks.log" || \
    fail "$(tail -1 "$work/hooks.log")"
  if [ $# -eq 3 ]; then
    cp "$3" "$work/hooks.svh" || fail "no hooks $3"
    set -- "$1" "$2"
  fi
  python3 scripts/own/cell_models.py icarus "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || fail "no cell models"
  set -- "$work/cells.v" tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv "$@"
fi
iverilog -g2012 -o "$work/sim" -I "$work" -s power_cycle_tb "$@" tests/own/power_cycle_tb.sv > "$work/build.log" 2>&1 || \
  fail "Icarus build failed, see $work/build.log"
# Huge pages spare Icarus most of its address translations over a netlist of gigabytes
start=$(date +%s)
(cd "$work" && GLIBC_TUNABLES=glibc.malloc.hugetlb=1 timeout ${POWER_TIMEOUT:-5400} vvp -n sim > sim.log 2>&1)
seconds=$(($(date +%s) - start))
grep "^POWER" "$work/sim.log" | grep -v -E "^POWER (PASS|FAIL)" | head -20
result=$(grep -E "^POWER (PASS|FAIL)" "$work/sim.log")
case "$result" in
  "POWER PASS"*) echo "CHECK power-cycle PASS $source: ${result#POWER PASS }, $seconds s"; exit 0 ;;
  "POWER FAIL"*) fail "${result#POWER FAIL } failures, see $work/sim.log" ;;
  *) fail "the simulation did not finish in $seconds s, see $work/sim.log" ;;
esac
