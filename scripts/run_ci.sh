#!/bin/sh
# Every CI step in turn; a step that cannot run counts as failed
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

for step in model-test check-cases function-station function-core \
            ci-checks-station check-floorplan-station equiv-station early; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "ci: $step FAILED in $(( $(date +%s) - start )) s, last lines of build/ci/$step.log:"
    tail -n 25 "build/ci/$step.log" | sed 's/^/  /'
  fi
done

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
