#!/bin/sh
# Four-state reset check of the whole core, one simulator run per case
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The simulator's command comes from the tool layer (make reset-xcheck).
: "${SIM_FOUR_STATE:?set SIM_FOUR_STATE to the four-state simulator command, or run make reset-xcheck}"
rtl=${RTL_DIR:-rtl}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

# package first, then the rest of the RTL, the cell models and the bench
list="$out/files.f"
{
  ls "$rtl"/*_pkg.sv
  ls "$rtl"/*.sv | grep -v '_pkg\.sv$'
  ls tb/cells/*.sv
  echo tests/xcheck/reset_xcheck_tb.sv
} > "$list"

# earliest starts the core from power-up, reset adds a reset in mid-traffic
failed=0
for name in ${*:-earliest reset}; do
  log="$out/$name.log"
  status=0
  $SIM_FOUR_STATE -f "$list" --top reset_xcheck_tb --timescale 1ns/1ps "+test=$name" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
    echo "$name: pass," $(grep 'checked after reset' "$log" | sed 's/^[^:]*: //')
  else
    echo "$name: FAIL (exit $status), see $log"
    grep -i -e error -e 'XCHECK' "$log" | head -n 12 | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
