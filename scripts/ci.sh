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
step lint make --no-print-directory lint
step model python3 model/test_model.py
step bench-and-mutants make --no-print-directory mutants
step lanes make --no-print-directory lanes
step assertions make --no-print-directory assertions
step bridge-unit make --no-print-directory bridge-unit
step flow-to-global-place make --no-print-directory flow-ci
step early make --no-print-directory early

if [ -n "$missed" ]; then
  echo "failed steps:$missed"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
