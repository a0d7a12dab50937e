#!/bin/bash
# Runs every check of a landing in lanes that follow what each step reads, and counts them.
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.time

# CORE BUDGET
# Two fifths of the cores go to the top's function run, whose mutants set the length of its lane,
# a fifth to the slice's, and the rest to the slice's flow. The top's synthesis and the self-tests
# run while the slice's synthesis holds one of the flow's cores. THREADS only caps the flow.
cores="${CI_CORES:-$(nproc)}"
top_jobs=$((cores * 2 / 5))
slice_jobs=$((cores / 5))
flow_threads=$((cores - top_jobs - slice_jobs))
if [ -n "${THREADS:-}" ] && [ "$THREADS" -lt "$flow_threads" ]; then
  flow_threads=$THREADS
fi
top_jobs=$((top_jobs > 0 ? top_jobs : 1))
slice_jobs=$((slice_jobs > 0 ? slice_jobs : 1))
flow_threads=$((flow_threads > 1 ? flow_threads : 2))
echo "ci: $cores cores, function runs -j $top_jobs (top) and -j $slice_jobs (slice), flow $flow_threads threads"

# Runs one step with its own log, and leaves its exit status and run time beside the log
step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo $((SECONDS - start)) > "$out/$name.time"
  echo $status > "$out/$name.status"
  if [ $status -eq 0 ]; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $out/$name.log"
  fi
}

# A step whose input step failed is not run and fails, so that two lanes never rebuild the same
# stage at once.
after() {
  local input="$1"
  local name="$2"
  shift
  if [ "$(cat "$out/$input.status" 2>/dev/null)" = 0 ]; then
    step "$@"
  else
    echo "not run, because $input failed" > "$out/$name.log"
    echo 1 > "$out/$name.status"
    echo "FAIL $name (not run, because $input failed)"
  fi
}

# SLICE FLOW AND WHAT READS IT
# The flow's checks need only global placement, so they run beside the rest of placement. The
# scan self-test reads the placed netlist and is the longest step, so it starts first.
scan_netlist=build/checks/scan/netlists/rop_slice_5_place.v
slice_lane() {
  step slice_gpl make --no-print-directory -j 2 gpl-slice THREADS="$flow_threads"
  after slice_gpl flow_selftest make --no-print-directory test-flow-checks THREADS=1 &
  after slice_gpl slice_place make --no-print-directory place-slice THREADS=$((flow_threads - 1))

  after slice_place scan_netlist make --no-print-directory "$scan_netlist"
  after scan_netlist scan_selftest make --no-print-directory -j 3 sim-scan-selftest \
    SCAN_SLICE_NETLIST="$scan_netlist" &
  after slice_place slice_views make --no-print-directory -j 3 slice-views THREADS=1 \
    SLICE_VIEWS=build/rop_slice/views_placed SLICE_VIEW_DB=build/rop_slice/5_place.odb SLICE_VIEW_CLOCK=ideal
  after slice_place slice_early signoff run signoff/rop_slice.toml --early build/rop_slice/5_place.odb \
    --out "$out/slice_early" -j $((flow_threads / 2))
  after slice_place slice_floorplan make --no-print-directory check-floorplan CHECK_LEVELS=rop_slice \
    ROP_SLICE_ODB=build/rop_slice/5_place.odb
  wait
}

# TOP THROUGH SYNTHESIS
# The top's early run would read the slice's views from build/rop_slice/views, which CI never
# writes, so it need not wait for slice_views.
top_lane() {
  step top_synth make --no-print-directory synth-top
  after top_synth top_early signoff run signoff/rop_top.toml --early build/rop_top/1_synth.v \
    --out "$out/top_early" -j 2
}

# SELF-TESTS THAT BUILD THEIR OWN INPUTS
selftest_lane() {
  step bench_selftest make --no-print-directory bench-selftest THREADS=2
  step reset4 make --no-print-directory sim-reset4
  step check_selftest make --no-print-directory check-selftest
  step closing_selftest make --no-print-directory test-closing-checks
  step workload_selftest make --no-print-directory sim-workload-selftest
}

# FUNCTION
function_checks="lock,design,bench,coverage,mutants"
step slice_function signoff run signoff/rop_slice.toml --only "$function_checks" \
  --out "$out/slice_function" -j "$slice_jobs" &
step top_function signoff run signoff/rop_top.toml --only "$function_checks" \
  --out "$out/top_function" -j "$top_jobs" &
slice_lane &
top_lane &
selftest_lane &
wait

# COUNT
# Every step is counted from its status file, so a lane that died leaves its steps failed.
passed=0
failed=0
failures=""
for name in bench_selftest slice_gpl slice_place slice_early slice_floorplan slice_views top_synth top_early \
  reset4 check_selftest flow_selftest closing_selftest workload_selftest scan_netlist scan_selftest slice_function top_function; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name"
    tail -40 "$out/$name.log" 2>/dev/null || echo "no log"
    echo "FAIL $name, log $out/$name.log"
  fi
done

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
