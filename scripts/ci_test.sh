#!/bin/bash
# the checks that CI runs on every landing; prints "N passed, N failed"
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
}

# a signoff run counts only with the verdict it must print
signoff_step() {
  local name=$1
  shift
  signoff run "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -n 1 "$out/$name.log" | grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)"; then
    status=1
  fi
  return $status
}

# the sign-off command's function checks and the flow run side by side
( signoff_step window_function signoff/mvc_window.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/so_window_function"; echo $? > "$out/window_function.status" ) &
( signoff_step top_function signoff/mvc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/so_top_function"; echo $? > "$out/top_function.status" ) &
( make --no-print-directory NUM_CORES=6 ci-window > "$out/flow_window.log" 2>&1; echo $? > "$out/flow_window.status" ) &

python3 -m pytest model -q > "$out/model.log" 2>&1
record model $?

python3 model/generate_cases.py --out "$out/cases" > "$out/cases.log" 2>&1 && diff -r tests/cases "$out/cases" -x '*.json' -x signoff_bad >> "$out/cases.log" 2>&1
record cases $?

make --no-print-directory check-floorplan-fails > "$out/floorplan_bad_input.log" 2>&1
record floorplan_bad_input $?

make --no-print-directory BAD_OUT="$out/bad" check-drc-edges-fails > "$out/drc_edges_bad_input.log" 2>&1
record drc_edges_bad_input $?

make --no-print-directory check-abstract-fails > "$out/abstract_bad_input.log" 2>&1
record abstract_bad_input $?

wait
for name in window_function top_function flow_window; do
  record "$name" "$(cat "$out/$name.status" 2>/dev/null || echo 1)"
done

if [ "$(cat "$out/flow_window.status" 2>/dev/null)" = 0 ]; then
  signoff_step window_early signoff/mvc_window.toml --early build/mvc_window/global_place.odb -j 8 --out "$out/so_window_early"
  record window_early $?
else
  echo "FAIL window_early: no placed database" > "$out/window_early.log"
  record window_early 1
fi

make --no-print-directory NUM_CORES=8 WINDOW_VIEWS=place synth-top > "$out/synth_top.log" 2>&1
record synth_top $?
signoff_step top_early signoff/mvc_top.toml --early build/mvc_top/synth.v -D window_views=place -j 8 --out "$out/so_top_early"
record top_early $?

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
