#!/bin/sh
# Build and run the top's unit testbenches in the simulator
# (default: cmd_parser model_engine run_control packetizer); RTL_DIR and UNIT_OUT take a faulty copy
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
out=${UNIT_OUT:-build/top/unit}
mkdir -p "$out"

compile=${SIM_COMPILE:?set SIM_COMPILE to the simulator command for two-state builds, or run through make}
names=${*:-cmd_parser model_engine run_control packetizer}
files="$(ls $rtl/*_pkg.sv) $(ls $rtl/*.sv | grep -v '_pkg\.sv$') $(ls tb/cells/*.sv)"

failed=0
for name in $names; do
  log="$out/$name.log"
  if ! $compile --binary --timing --assert -Wno-fatal --timescale 1ns/1ps \
      --top-module "${name}_tb" --Mdir "$out/$name" --build-jobs 4 -o "${name}_tb" \
      $files "tests/unit/top/${name}_tb.sv" > "$out/$name.build.log" 2>&1; then
    tail -n 20 "$out/$name.build.log"
    echo "$name: build failed, see $out/$name.build.log"
    failed=1
    continue
  fi
  "$out/$name/${name}_tb" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $log"
    grep -v '^- ' "$log" | tail -n 8 | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
