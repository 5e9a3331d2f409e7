#!/bin/bash
# the checks that CI runs on every landing; prints "N passed, N failed"
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

# thread counts
# Each level's function checks take NUM_CORES jobs although both run at once.
# The top's mutants outlast the partition's by about a fifth, and with half
# the cores each, the partition's share stood idle at the end. The flow chain runs
# one tool at a time and gets half.
cores=${NUM_CORES:-$(nproc)}
function_jobs=$cores
flow_cores=$(( cores / 2 > 0 ? cores / 2 : 1 ))

passed=0
failed=0
failures=()

# a step leaves its log, its exit status and its wall, user and system seconds
step() {
  local name=$1
  shift
  local TIMEFORMAT="%R %U %S"
  { time { "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status"; }; } 2> "$out/$name.time"
}

record() {
  local name=$1
  local status
  status=$(cat "$out/$name.status" 2>/dev/null || echo 1)
  local took
  took=$(awk '{printf " (%d s, %d s of cpu)", $1, $2 + $3}' "$out/$name.time" 2>/dev/null)
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name$took"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name$took (log: $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
}

# a signoff run counts only with the verdict it must print
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
  if [ "$(cat "$out/$name.status")" -eq 0 ] && ! tail -n 1 "$out/$name.log" | grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)"; then
    echo 1 > "$out/$name.status"
  fi
}

# partition flow through global placement, then the early runs
# The top's synthesis needs the placed partition's views, not its early run,
# so the two run side by side.
flow_chain() {
  step flow_window make --no-print-directory NUM_CORES=$flow_cores ci-window
  if [ "$(cat "$out/flow_window.status")" -eq 0 ]; then
    signoff_step window_early signoff/mvc_window.toml --early build/mvc_window/global_place.odb -j $flow_cores \
      --out "$out/so_window_early" &
  else
    echo "FAIL window_early: no placed database" > "$out/window_early.log"
    echo 1 > "$out/window_early.status"
  fi
  step synth_top make --no-print-directory NUM_CORES=$flow_cores WINDOW_VIEWS=place synth-top
  signoff_step top_early signoff/mvc_top.toml --early build/mvc_top/synth.v -D window_views=place -j $flow_cores \
    --out "$out/so_top_early"
  wait
}

# the function checks of both levels and the flow run side by side
signoff_step window_function signoff/mvc_window.toml --only lock,design,bench,coverage,mutants -j $function_jobs \
  --out "$out/so_window_function" &
signoff_step top_function signoff/mvc_top.toml --only lock,design,bench,coverage,mutants -j $function_jobs \
  --out "$out/so_top_function" &
flow_chain &

step model python3 -m pytest model -q
record model

step cases bash -c "python3 model/generate_cases.py --out $out/cases && diff -r tests/cases $out/cases -x '*.json' -x signoff_bad"
record cases

step floorplan_bad_input make --no-print-directory check-floorplan-fails
record floorplan_bad_input

step drc_edges_bad_input make --no-print-directory BAD_OUT="$out/bad" check-drc-edges-fails
record drc_edges_bad_input

step abstract_bad_input make --no-print-directory check-abstract-fails
record abstract_bad_input

step antenna_bad_input make --no-print-directory BAD_OUT="$out/bad" check-antenna-strict-fails
record antenna_bad_input

step compose_rate_bad_input make --no-print-directory check-compose-rate-fails
record compose_rate_bad_input

wait
for name in window_function top_function flow_window window_early synth_top top_early; do
  record "$name"
done

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
