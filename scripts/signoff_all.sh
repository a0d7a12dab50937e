#!/bin/bash
# Builds both levels in dependency order and judges them: the slice to its final layout and views,
# the top from its floorplan to GDS, the hand-off views, then sign-off at both levels beside the
# project's own checks.
# Every step runs even where an earlier check failed, but a level whose build failed is not judged.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs (--record), after a layout that moves
# the main figures; without it sign-off's record check compares them with the file
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
build=${BUILD:-build}
log_dir=$build/signoff_all
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
    return 0
  fi
  tail -20 "$log_dir/$name.log"
  echo "FAIL $name ($((SECONDS - start)) s), see $log_dir/$name.log" | tee -a "$summary"
  failed=$((failed + 1))
  return 1
}

# BUILD
slice_built=0
top_built=0
step slice_build make final-slice THREADS="$threads" && slice_built=1
if [ $slice_built = 1 ]; then
  step top_build make gds-top "$build/rop_top/reports/final.png" THREADS="$threads" && top_built=1
  step ir_floorplan make ir-floorplan THREADS="$threads"
fi
if [ $top_built = 1 ]; then
  step handoff make handoff THREADS="$threads"
  step pin_order make pin-order
fi

# SIGN-OFF AND OWN CHECKS
# Three lanes side by side once both levels are built: sign-off of the slice, then of the top (each
# with SIGNOFF_JOBS workers), and the project's own checks in two lanes, which read the same final
# databases and none of sign-off's output. Each lane writes its steps' lines into a summary
# of its own, gathered below.
# Only SIGNOFF PASS passes a sign-off step; OPEN exits 0 but is not signed off
judge() {
  signoff run "signoff/$1.toml" "${record[@]}" -j "$jobs" --out "$build/signoff/$1" | tee "$log_dir/$1.verdict"
  grep -q "^SIGNOFF PASS" "$log_dir/$1.verdict"
}
signoff_lane() {
  summary=$log_dir/summary_signoff.txt
  : > "$summary"
  failed=0
  if [ $slice_built = 1 ]; then
    step signoff_rop_slice judge rop_slice
  fi
  if [ $top_built = 1 ]; then
    step signoff_rop_top judge rop_top
  fi
  return $failed
}
checks_lane() {
  summary=$log_dir/summary_checks.txt
  : > "$summary"
  failed=0
  if [ $top_built = 1 ]; then
    step check_floorplan make check-floorplan ROP_SLICE_ODB="$build/rop_slice/8_final.odb" \
      ROP_TOP_ODB="$build/rop_top/9_final.odb"
    step check_cells make check-cells
    step sim_reset4 make sim-reset4
    step sim_scan make sim-scan
    step flat_timing make flat-timing
  fi
  return $failed
}
# The shift drop reads the gate-level workload run's traces
power_lane() {
  summary=$log_dir/summary_power.txt
  : > "$summary"
  failed=0
  if [ $top_built = 1 ]; then
    step sim_workload make sim-workload
    step ir_shift make ir-shift
  fi
  return $failed
}
signoff_lane > "$log_dir/lane_signoff.txt" 2>&1 &
signoff_pid=$!
checks_lane > "$log_dir/lane_checks.txt" 2>&1 &
checks_pid=$!
power_lane > "$log_dir/lane_power.txt" 2>&1 &
power_pid=$!
wait $signoff_pid || failed=$((failed + $?))
wait $checks_pid || failed=$((failed + $?))
wait $power_pid || failed=$((failed + $?))
cat "$log_dir/summary_signoff.txt" "$log_dir/summary_checks.txt" "$log_dir/summary_power.txt" >> "$summary"

echo "=== summary"
cat "$summary"
grep -h "^SIGNOFF " "$log_dir"/*.verdict 2>/dev/null
echo "$failed failed"
[ $failed = 0 ]
