#!/usr/bin/env bash
# Runs each named make target in turn, keeps going after a failure, and closes with a count.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  printf '%-28s %s  %5d s\n' "$target" "$result" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -n 25 "build/ci/$target.log" | sed 's/^/    /'
  fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
