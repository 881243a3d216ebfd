#!/bin/sh
# Directed cases from the reference model on the locked top-level testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${DIRECTED_OUT:-build/directed}
names=${*:-len8193 latecoincide statreset mark3968 clamp319 skiphead}
mkdir -p "$out"

# cases, written again every run
rm -rf "$out/tests/cases"
if ! python3 tests/directed/gen.py --out "$out/tests/cases" $names > "$out/gen.log" 2>&1; then
  echo "case generation failed, see $out/gen.log"
  tail -n 8 "$out/gen.log" | sed 's/^/  /'
  status=1
else
  status=0
fi

# locked testbench on RTL_DIR, time limit for build and runs
limit=900
BENCH_OUT="$out/tb" CASES_ROOT="$out" timeout "$limit" tests/bench/run.sh $names > "$out/bench.txt" 2>&1
result=$?
cat "$out/bench.txt"
if [ "$result" -ne 0 ]; then
  status=1
fi
if [ "$result" -eq 124 ]; then
  echo "bench runs stopped after $limit s"
fi

# a case without a verdict has failed
for name in $names; do
  if ! grep -q -e "^$name: pass" -e "^$name: FAIL" "$out/bench.txt"; then
    echo "$name: FAIL, no verdict from the bench (build failure, crash or time-out)"
    status=1
  fi
done

exit $status
