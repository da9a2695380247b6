#!/bin/sh
# Builds and runs the det_solver unit testbench: run.sh [MAC_CELLS] [RE count] [seed]; SOLVER_WORK names the build folder
set -e
cells=${1:-4}
count=${2:-1500}
seed=${3:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${SOLVER_WORK:-$root/build/solver/unit_$cells}
mkdir -p "$work"
python3 "$root/model/schedule.py" >/dev/null
python3 "$root/tests/unit/solver/gen_vectors.py" "$work/vectors" "$seed" "$count"
cd "$root"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -GMAC_CELLS="$cells" \
  --top-module det_solver_tb --Mdir "$work/obj" -o det_solver_tb \
  rtl/common/det_clock_gate.sv rtl/lane/det_recip_seed.sv rtl/lane/det_schedule.sv \
  rtl/lane/det_leading_zeros.sv rtl/lane/det_complex_multiply.sv rtl/lane/det_mac_cell.sv \
  rtl/lane/det_recip.sv rtl/lane/det_sequencer.sv rtl/lane/det_solver_output.sv \
  rtl/lane/det_solver.sv tests/unit/solver/det_solver_tb.sv >"$work/build.log"
failed=0
for run in "gap=0 +stall=0" "gap=30 +stall=0" "gap=0 +stall=60" "gap=50 +stall=40"; do
  echo "run +$run"
  "$work/obj/det_solver_tb" +vectors="$work/vectors" +$run +seed="$seed" >"$work/run.log"
  grep -E "checked|BENCH|mismatch|pivots" "$work/run.log"
  tail -n 5 "$work/run.log" | grep -q "^BENCH PASS" || failed=1
done
exit $failed
