#!/bin/bash
# Runs each make target given, one after another, and ends with the count of those that passed and failed.
passed=0
failed=0
failures=()
for target in "$@"; do
  echo "=== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done
for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
