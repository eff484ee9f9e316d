#!/usr/bin/env bash
# Each of the project's own checks, run once on an input that must make it fail
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
for test in tests/test_*.sh; do
  echo "== $test"
  if bash "$test"; then
    echo "-- $test: pass"
  else
    echo "-- $test: FAIL"
    status=1
  fi
done
exit $status
