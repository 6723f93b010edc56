#!/usr/bin/env bash
# Runs make targets and closes with a count. The targets of a lane run in turn, and lanes run side by side. A "::"
# between targets starts another lane. A "//" closes a phase: the lanes after it start once every lane of the
# phase before it has ended, so they may use what that phase built. A "++" starts another sequence of phases,
# which runs beside the others from the start. Every target runs even after another has failed. The logs go to
# build/ci, or to the folder that STEPS_OUT names.
cd "$(dirname "$0")/.."
out=${STEPS_OUT:-build/ci}
mkdir -p "$out"
rm -f "$out"/lane_*.results
began=$(date +%s)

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

# Lanes, each with its sequence and phase
lanes=0
sequence=0
phase=0
lane_targets=()
lane_sequence=()
lane_phase=()
current=()
for word in "$@" ++; do
  case "$word" in
    ::|//|++)
      if [ "${#current[@]}" -gt 0 ]; then
        lane_targets[lanes]="${current[*]}"
        lane_sequence[lanes]=$sequence
        lane_phase[lanes]=$phase
        : > "$out/lane_$lanes.results"
        lanes=$((lanes + 1))
      fi
      current=()
      case "$word" in
        //) phase=$((phase + 1)) ;;
        ++) sequence=$((sequence + 1)); phase=0 ;;
      esac
      ;;
    *)
      current+=("$word")
      ;;
  esac
done

# One sequence: its phases in turn, the lanes of a phase side by side
# Once a target of the sequence has failed, what it should have built may be missing, and every make of the next
# phase would try to build it at once. The later phases therefore run their lanes one after another.
run_sequence() {
  local wanted=$1
  local last=-1
  local lane
  for ((lane = 0; lane < lanes; lane++)); do
    [ "${lane_sequence[lane]}" -eq "$wanted" ] && last=${lane_phase[lane]}
  done
  local step pids failed=0
  for ((step = 0; step <= last; step++)); do
    pids=()
    for ((lane = 0; lane < lanes; lane++)); do
      [ "${lane_sequence[lane]}" -eq "$wanted" ] && [ "${lane_phase[lane]}" -eq "$step" ] || continue
      if [ "$failed" -eq 0 ]; then
        run_lane "$lane" ${lane_targets[lane]} &
        pids+=($!)
      else
        run_lane "$lane" ${lane_targets[lane]}
      fi
    done
    for pid in "${pids[@]}"; do
      wait "$pid"
    done
    for ((lane = 0; lane < lanes; lane++)); do
      [ "${lane_sequence[lane]}" -eq "$wanted" ] && [ "${lane_phase[lane]}" -eq "$step" ] || continue
      grep -q ' FAIL ' "$out/lane_$lane.results" && failed=1
    done
  done
}

sequences=()
for ((lane = 0; lane < lanes; lane++)); do
  [ "$lane" -gt 0 ] && [ "${lane_sequence[lane]}" -eq "${lane_sequence[lane - 1]}" ] && continue
  run_sequence "${lane_sequence[lane]}" &
  sequences+=($!)
done
for pid in "${sequences[@]}"; do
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
echo "wall time $(( $(date +%s) - began )) s"
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
