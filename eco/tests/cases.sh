#!/bin/sh
# The twelve locked runs written again by the patched model, compared with
# tests/cases, then run on the locked testbench against the patched RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
copy=$root/build/eco/project
out=$root/build/eco/t_cases
jobs=${BAND_JOBS:-3}
names="workload lags reconfig packets earliest short modelstep marks overrun reset phase0 clamp"

if [ ! -f "$copy/eco/tests/band_cases.py" ]; then
  echo "no patched copy in $copy, run make eco-copy"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# same seeds, stimulus and commands as the locked cases
if ! (cd "$copy" && python3 model/gen_cases.py --out "$out/tests/cases") > "$out/gen.log" 2>&1; then
  echo "case generation failed, see $out/gen.log"
  tail -n 8 "$out/gen.log" | sed 's/^/  /'
  exit 1
fi

# Only the band fields may differ, and only as the configurations wrote them.
# Spoilt copies of one case show that the comparison rejects other changes.
status=0
if ! python3 eco/tests/compare_cases.py tests/cases "$out/tests/cases" --self-test short > "$out/compare.txt" 2>&1; then
  status=1
fi
cat "$out/compare.txt"

# locked testbench, one build and run per case, a few at a time
printf '%s\n' $names | xargs -P "$jobs" -I NAME sh -c \
  'RTL_DIR="$1" BENCH_OUT="$2/tb/NAME" CASES_ROOT="$2" timeout 900 tests/bench/run.sh NAME > "$2/NAME.txt" 2>&1' \
  sh "$copy/rtl" "$out"

passed=0
for name in $names; do
  if grep -q "^$name: pass" "$out/$name.txt"; then
    passed=$((passed + 1))
    grep "^$name: pass" "$out/$name.txt"
  else
    echo "$name: FAIL, see $out/$name.txt"
    grep -v '^- ' "$out/tb/$name/$name.log" 2>/dev/null | tail -n 4 | sed 's/^/  /'
    status=1
  fi
done
echo "$passed of 12 regenerated cases pass on the patched RTL"
exit $status
