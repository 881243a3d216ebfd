#!/bin/sh
# Build the partition's unit testbenches in the simulator and run their tests
# (default: groups restart reset commits fetches chains); RTL_DIR and UNIT_OUT
# take a faulty copy
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
out=${UNIT_OUT:-build/station/unit}
mkdir -p "$out"

compile=${SIM_COMPILE:?set SIM_COMPILE to the simulator command for two-state builds, or run through make}
names=${*:-groups restart reset commits fetches chains}
files="$(ls $rtl/*_pkg.sv) $(ls $rtl/*.sv | grep -v '_pkg\.sv$') $(ls tb/cells/*.sv)"

# build one bench top, once
build() {
  if [ ! -x "$out/$1/$1" ]; then
    if ! $compile --binary --timing --assert -Wno-fatal --timescale 1ns/1ps \
        --top-module "$1" --Mdir "$out/$1" --build-jobs 4 -o "$1" \
        $files "tests/unit/station/$1.sv" > "$out/$1.build.log" 2>&1; then
      tail -n 40 "$out/$1.build.log"
      echo "build failed, see $out/$1.build.log"
      exit 1
    fi
  fi
}

rm -rf "$out/station_tb" "$out/lag_chain_tb"
failed=0
for name in $names; do
  if [ "$name" = chains ]; then
    build lag_chain_tb
    runs="+seed=1 +seed=2"
  else
    build station_tb
    runs="+test=$name"
  fi
  for run in $runs; do
    log="$out/$name$(echo "$run" | tr -d '+' | sed 's/^test=.*//; s/^seed=/_seed/').log"
    if [ "$name" = chains ]; then
      "$out/lag_chain_tb/lag_chain_tb" $run > "$log" 2>&1 || true
    else
      "$out/station_tb/station_tb" $run > "$log" 2>&1 || true
    fi
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "$name $run: pass $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      echo "$name $run: FAIL, see $log"
      grep -v '^- ' "$log" | tail -n 8 | sed 's/^/  /'
      failed=1
    fi
  done
done
exit $failed
