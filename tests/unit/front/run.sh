#!/bin/bash
# Builds the front-end unit bench and runs each test
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/front
mkdir -p $out

verilator --binary --timing -j 4 \
  --top-module front_tb --Mdir $out/obj -o front_tb \
  rtl/xf_pkg.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/sram_256x64.sv tb/cells/fakeram_256x64.sv \
  rtl/delay_line.sv rtl/frac_interp.sv rtl/phase_nco.sv rtl/fringe_rotator.sv \
  tests/unit/front/front_tb.sv

status=0
for run in "+test=random +seed=1" "+test=random +seed=2" "+test=jumps +seed=3" "+test=reset +seed=4" "+test=sweep"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  $out/obj/front_tb $run > $log 2>&1 || true
  if grep -q "^BENCH PASS$" $log && ! grep -q -e "BENCH FAIL" -e "%Error" -e "FAIL " $log; then
    echo "pass  $run"
  else
    echo "FAIL  $run  ($log)"
    status=1
  fi
done
exit $status
