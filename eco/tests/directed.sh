#!/bin/sh
# Band number cases from the patched model on the locked testbench, against
# the patched RTL or the copy in RTL_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
copy=$root/build/eco/project
out=$root/${BAND_OUT:-build/eco/t_directed}
rtl=${RTL_DIR:-$copy/rtl}
jobs=${BAND_JOBS:-3}
names=${*:-bandvalues bandcommit bandfold bandreset bandstop bandreject edge1087 edge1088}
mkdir -p "$out"

if [ ! -f "$copy/eco/tests/band_cases.py" ]; then
  echo "no patched copy in $copy, run make eco-copy"
  exit 1
fi

# cases, written again every run by the copy's model
rm -rf "$out/tests/cases"
if ! python3 "$copy/eco/tests/band_cases.py" --out "$out/tests/cases" $names > "$out/gen.log" 2>&1; then
  echo "case generation failed, see $out/gen.log"
  tail -n 8 "$out/gen.log" | sed 's/^/  /'
  exit 1
fi

# The bench and its script are the repository's own, so the runs use the locked
# testbench. Each case builds in its own folder, so that a few can run at once.
printf '%s\n' $names | xargs -P "$jobs" -I NAME sh -c \
  'RTL_DIR="$1" BENCH_OUT="$2/tb/NAME" CASES_ROOT="$2" timeout 900 tests/bench/run.sh NAME > "$2/NAME.txt" 2>&1' \
  sh "$rtl" "$out"

status=0
# BENCH_START, when set, passes through to the bench and names the start in its verdict
for name in $names; do
  if grep -Eq "^$name( from [^ ]+)?: pass" "$out/$name.txt"; then
    grep -E "^$name( from [^ ]+)?: pass" "$out/$name.txt"
  elif grep -Eq "^$name( from [^ ]+)?: FAIL" "$out/$name.txt"; then
    cat "$out/$name.txt"
    status=1
  else
    echo "$name: FAIL, no verdict from the bench (build failure, crash or time-out), see $out/$name.txt"
    status=1
  fi
done
exit $status
