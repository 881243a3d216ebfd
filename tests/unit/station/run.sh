#!/bin/sh
# Build the partition's unit testbench in the simulator and run its tests
# (default: groups restart reset)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/station/unit
mkdir -p "$out"

compile=${SIM_COMPILE:?set SIM_COMPILE to the simulator command for two-state builds, or run through make}
names=${*:-groups restart reset}
files="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls tb/cells/*.sv) tests/unit/station/station_tb.sv"

if ! $compile --binary --timing --assert -Wno-fatal --timescale 1ns/1ps \
    --top-module station_tb --Mdir "$out/obj" --build-jobs 4 -o station_tb \
    $files > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

failed=0
for name in $names; do
  log="$out/$name.log"
  "$out/obj/station_tb" "+test=$name" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "$name: pass $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "$name: FAIL, see $log"
    grep -v '^- ' "$log" | tail -n 8 | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
