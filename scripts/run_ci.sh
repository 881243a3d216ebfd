#!/bin/sh
# Every CI step in turn; a step that cannot run counts as failed. The top's
# mutants take longest, so they run beside the other steps.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

report() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $1 passed in $3 s"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: $1 FAILED in $3 s, last lines of build/ci/$1.log:"
    tail -n 25 "build/ci/$1.log" | sed 's/^/  /'
  fi
}

start=$(date +%s)
make --no-print-directory function-core SIGNOFF_JOBS=6 > build/ci/function-core.log 2>&1 &
core_job=$!

for step in model-test check-cases unit directed lost-resets function-station \
            ci-checks-station check-floorplan-station equiv-station early \
            eco-copy eco-model-test eco-unit eco-cases eco-directed; do
  begin=$(date +%s)
  make --no-print-directory "$step" > "build/ci/$step.log" 2>&1
  report "$step" $? $(( $(date +%s) - begin ))
done

wait $core_job
report function-core $? $(( $(date +%s) - start ))

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
