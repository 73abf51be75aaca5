#!/bin/bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed="$missed $name"
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

step lock signoff lock
step model python3 model/test_model.py
step bench make --no-print-directory bench
step lanes make --no-print-directory lanes
step place make --no-print-directory place
step placed-checks make --no-print-directory placed-checks
step early make --no-print-directory early
step floorplan-check make --no-print-directory check-floorplan

if [ -n "$missed" ]; then
  echo "failed steps:$missed"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
