#!/usr/bin/env bash
# Runs make targets and closes with a count. A "::" between targets starts another lane: the lanes run side by
# side, the targets of one lane in turn, and every target runs even after another has failed. The logs go to
# build/ci, or to the folder that STEPS_OUT names.
cd "$(dirname "$0")/.."
out=${STEPS_OUT:-build/ci}
mkdir -p "$out"
rm -f "$out"/lane_*.results

run_lane() {
  local lane=$1
  shift
  local target start result
  for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$out/$target.log" 2>&1; then
      result=PASS
    else
      result=FAIL
    fi
    printf '%s %s %d\n' "$target" "$result" $(( $(date +%s) - start )) >> "$out/lane_$lane.results"
  done
}

# Lanes
lanes=0
current=()
pids=()
for word in "$@" ::; do
  if [ "$word" = "::" ]; then
    if [ "${#current[@]}" -gt 0 ]; then
      : > "$out/lane_$lanes.results"
      run_lane "$lanes" "${current[@]}" &
      pids+=($!)
      lanes=$((lanes + 1))
    fi
    current=()
  else
    current+=("$word")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Results, lane by lane
passed=0
failed=0
failures=()
for ((lane = 0; lane < lanes; lane++)); do
  while read -r target result seconds; do
    printf '%-28s %s  %5d s  (lane %d)\n' "$target" "$result" "$seconds" "$lane"
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$target")
      tail -n 25 "$out/$target.log" | sed 's/^/    /'
    fi
  done < "$out/lane_$lane.results"
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
