#!/bin/bash
# Runs every check of a landing in order, and counts them.
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -40 "$out/$name.log"
    echo "FAIL $name ($((SECONDS - start)) s), log $out/$name.log"
  fi
}

# Collects a step that ran in the background
collect() {
  local name="$1"
  local pid="$2"
  echo "=== $name"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "PASS $name ($(cat "$out/$name.time") s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -40 "$out/$name.log"
    echo "FAIL $name, log $out/$name.log"
  fi
}

background() {
  local name="$1"
  shift
  (
    start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$out/$name.time"
    exit $status
  ) &
}

# FUNCTION
# Bench, coverage and mutants of both levels take most of the run, so they go
# alongside the flow with a few threads each.
function_checks="lock,design,bench,coverage,mutants"
background slice_function signoff run signoff/rop_slice.toml --only "$function_checks" \
  --out "$out/slice_function" -j 3
slice_function_pid=$!
background top_function signoff run signoff/rop_top.toml --only "$function_checks" \
  --out "$out/top_function" -j 3
top_function_pid=$!
step bench_selftest make --no-print-directory bench-selftest THREADS="$threads"

# SLICE FLOW THROUGH PLACEMENT, TOP THROUGH SYNTHESIS
step slice_gpl make --no-print-directory gpl-slice THREADS="$threads"
step slice_place make --no-print-directory place-slice THREADS="$threads"
step slice_early signoff run signoff/rop_slice.toml --early build/rop_slice/5_place.odb --out "$out/slice_early" -j "$threads"
step slice_floorplan make --no-print-directory check-floorplan CHECK_LEVELS=rop_slice \
  ROP_SLICE_ODB=build/rop_slice/5_place.odb
step slice_views make --no-print-directory slice-views THREADS="$threads" \
  SLICE_VIEWS=build/rop_slice/views_placed SLICE_VIEW_DB=build/rop_slice/5_place.odb SLICE_VIEW_CLOCK=ideal
step top_synth make --no-print-directory synth-top THREADS="$threads"
step top_early signoff run signoff/rop_top.toml --early build/rop_top/1_synth.v --out "$out/top_early" -j "$threads"

# OWN CHECKS AND THEIR BAD INPUTS
step reset4 make --no-print-directory sim-reset4
step check_selftest make --no-print-directory check-selftest
step flow_selftest make --no-print-directory test-flow-checks THREADS="$threads"
step closing_selftest make --no-print-directory test-closing-checks
step scan_netlist make --no-print-directory build/checks/scan/netlists/rop_slice_5_place.v
step scan_selftest make --no-print-directory sim-scan-selftest SCAN_SLICE_NETLIST=build/checks/scan/netlists/rop_slice_5_place.v

collect slice_function "$slice_function_pid"
collect top_function "$top_function_pid"

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
