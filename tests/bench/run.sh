#!/bin/sh
# Build the top-level testbench in the simulator and run cases from tests/cases
set -eu

if [ $# -eq 0 ]; then
  echo "usage: tests/bench/run.sh NAME..." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/tb
mkdir -p "$out"

# packages first, then the rest of the RTL, the cell models and the bench
files="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls tb/cells/*.sv) tb/xf_core_tb.sv"

if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps \
    --top-module xf_core_tb --Mdir "$out/obj" --build-jobs 4 -o xf_core_tb \
    $files > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
fi

# A run passes when its last line other than the simulator's own report is
# BENCH PASS, and no line reports a failure.
period=${PERIOD_NS:-0.941}
failed=0
for name in "$@"; do
  log="$out/$name.log"
  "$out/obj/xf_core_tb" "+test=$name" "+period_ns=$period" > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo "$name: pass" $(grep '^FIGURE' "$log" || true)
  else
    echo "$name: FAIL, see $log"
    grep -v '^- ' "$log" | tail -n 8 | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
