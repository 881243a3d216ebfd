#!/bin/bash
# Builds the front-end unit bench and runs each test
set -euo pipefail
cd "$(dirname "$0")/../../.."

compile=${SIM_COMPILE:?set SIM_COMPILE to the simulator command for two-state builds, or run through make}
out=build/front
mkdir -p $out

$compile --binary --timing -j 4 \
  --top-module front_tb --Mdir $out/obj -o front_tb \
  rtl/xf_pkg.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/sram_256x64.sv tb/cells/fakeram_256x64.sv \
  rtl/delay_line.sv rtl/frac_interp.sv rtl/phase_nco.sv rtl/fringe_rotator.sv \
  tests/unit/front/front_tb.sv

status=0
for run in "+test=random +seed=1" "+test=random +seed=2" "+test=jumps +seed=3" "+test=reset +seed=4" "+test=commits +seed=5" "+test=sweep"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  $out/obj/front_tb $run > $log 2>&1 || true
  if grep -q "^BENCH PASS$" $log && ! grep -q -e "BENCH FAIL" -e "%Error" -e "FAIL " $log; then
    echo "pass  $run"
  else
    echo "FAIL  $run  ($log)"
    status=1
  fi
done

# The commits test on copies that take the integer delay one cycle early or late
# must fail, since the other tests write the shadows far from that point
for phase in 3903 3905; do
  bad=$out/commit_$phase
  mkdir -p $bad
  sed "s/FETCH_PHASE = 12'd3904/FETCH_PHASE = 12'd$phase/" rtl/delay_line.sv > $bad/delay_line.sv
  grep -q "12'd$phase" $bad/delay_line.sv
  $compile --binary --timing -j 4 \
    --top-module front_tb --Mdir $bad/obj -o front_tb \
    rtl/xf_pkg.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/sram_256x64.sv tb/cells/fakeram_256x64.sv \
    $bad/delay_line.sv rtl/frac_interp.sv rtl/phase_nco.sv rtl/fringe_rotator.sv \
    tests/unit/front/front_tb.sv > $bad/build.log 2>&1 || { tail -n 20 $bad/build.log; echo "FAIL  front bench build on the faulty copy"; exit 1; }
  log=$bad/commits.log
  $bad/obj/front_tb +test=commits +seed=5 > $log 2>&1 || true
  if grep -q "^BENCH FAIL" $log && grep -q "^FAIL window" $log; then
    echo "pass  +test=commits with the delay taken at phase $phase: fails as it must"
  else
    echo "FAIL  +test=commits with the delay taken at phase $phase: not detected  ($log)"
    status=1
  fi
done

# The phase accumulator alone, checked in every cycle near the index steps
$compile --binary --timing -j 4 \
  --top-module nco_tb --Mdir $out/nco -o nco_tb \
  rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/phase_nco.sv tests/unit/front/nco_tb.sv > $out/nco.build.log 2>&1 || { tail -n 20 $out/nco.build.log; echo "FAIL  nco bench build"; exit 1; }
# The same bench on a copy with bit 3 of the phase sum inverted must fail, or the bench proves nothing
mkdir -p $out/nco_bad
sed 's/phase <= phase + rate;/phase <= (phase + rate) ^ 32'"'"'h8;/' rtl/phase_nco.sv > $out/nco_bad/phase_nco.sv
grep -q "32'h8" $out/nco_bad/phase_nco.sv
$compile --binary --timing -j 4 \
  --top-module nco_tb --Mdir $out/nco_bad/obj -o nco_tb \
  rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv $out/nco_bad/phase_nco.sv tests/unit/front/nco_tb.sv > $out/nco_bad.build.log 2>&1 || { tail -n 20 $out/nco_bad.build.log; echo "FAIL  nco bench build on the faulty copy"; exit 1; }
for seed in 1 2; do
  log=$out/nco_seed-$seed.log
  $out/nco/nco_tb +seed=$seed > $log 2>&1 || true
  if grep -q "^BENCH PASS$" $log && ! grep -q -e "BENCH FAIL" -e "%Error" -e "FAIL " $log; then
    echo "pass  nco +seed=$seed"
  else
    echo "FAIL  nco +seed=$seed  ($log)"
    status=1
  fi
  log=$out/nco_bad_seed-$seed.log
  $out/nco_bad/obj/nco_tb +seed=$seed > $log 2>&1 || true
  if grep -q "^BENCH FAIL" $log && grep -q "^FAIL phase_index" $log; then
    echo "pass  nco +seed=$seed on the faulty copy: fails as it must"
  else
    echo "FAIL  nco +seed=$seed on the faulty copy: not detected  ($log)"
    status=1
  fi
done
exit $status
