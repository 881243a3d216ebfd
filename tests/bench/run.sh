#!/bin/sh
# Build the top-level testbench in the simulator and run cases from tests/cases
set -eu

if [ $# -eq 0 ]; then
  echo "usage: [BENCH_START=random:N|ones] [RTL_DIR=DIR] [CASES_ROOT=DIR] tests/bench/run.sh NAME..." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

# random or all-ones initial state, as in the gate-level runs of sign-off
start=${BENCH_START:-}
case "$start" in
  "")
    obj="$out/obj"
    build_options=""
    run_options=""
    ;;
  ones)
    obj="$out/obj-xinit"
    build_options="--x-initial unique --x-assign unique"
    run_options="+verilator+rand+reset+1"
    ;;
  random:*)
    obj="$out/obj-xinit"
    build_options="--x-initial unique --x-assign unique"
    run_options="+verilator+rand+reset+2 +verilator+seed+${start#random:}"
    ;;
  *)
    echo "BENCH_START must be random:N or ones" >&2
    exit 2
    ;;
esac

compile=${SIM_COMPILE:?set SIM_COMPILE to the simulator command for two-state builds, or run through make}
# packages first, then the rest of the RTL, the cell models and the bench
rtl=${RTL_DIR:-rtl}
files="$(ls "$rtl"/*_pkg.sv) $(ls "$rtl"/*.sv | grep -v '_pkg\.sv$') $(ls tb/cells/*.sv) tb/xf_core_tb.sv"

if ! $compile --binary --timing --assert -Wno-fatal --timescale 1ns/1ps $build_options \
    --top-module xf_core_tb --Mdir "$obj" --build-jobs 4 -o xf_core_tb \
    $files > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
fi

# runs start in the folder that holds tests/cases
cases_root=$(cd "${CASES_ROOT:-.}" && pwd)
binary=$(cd "$obj" && pwd)/xf_core_tb

# A run passes when its last line other than the simulator's own report is
# BENCH PASS, and no line reports a failure.
period=${PERIOD_NS:-0.941}
suffix=${start:+.$(echo "$start" | tr ':' '_')}
failed=0
for name in "$@"; do
  log="$out/$name$suffix.log"
  (cd "$cases_root" && exec "$binary" $run_options "+test=$name" "+period_ns=$period") > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo "$name${start:+ from $start}: pass" $(grep '^FIGURE' "$log" || true)
  else
    echo "$name${start:+ from $start}: FAIL, see $log"
    grep -v '^- ' "$log" | tail -n 8 | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
