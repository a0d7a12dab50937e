#!/bin/bash
set -uo pipefail

top=$1
list=$2
views=$3
cases=$(dirname "$list")
scratch=$top/cases
macros="fakeram7_256x34 fakeram_256x64"
export THREADS=${THREADS:-4}
rm -rf "$scratch"
mkdir -p "$scratch"

# Each case runs the stages up to its own in a folder of its own, and must stop there with its
# message. A case that passes, or stops with another message, fails the run.
failures=0
while read -r name stage message; do
  [[ -z $name || $name == \#* ]] && continue
  folder=$cases/$name
  build=$scratch/$name
  mkdir -p "$build/reports"
  log=$build/$stage.log
  export DESIGN=rop_top BUILD_DIR=$build MACROS="$macros" SLICE_VIEWS=$folder
  export SDC=constraints/rop_top_flow.sdc
  # A case may set variables of its own, such as a stage setting it breaks
  unset RAIL_VIA_PITCH
  if [ -f "$folder/env" ]; then
    source "$folder/env"
  fi
  case $stage in
    synth)
      TOP_RTL="rtl/common/rop_pkg.sv $folder/rop_top.sv" SLICE_RTL=rtl/common/rop_pkg.sv \
        TMPDIR=/tmp yosys -q -l "$log" -c flow/top/synth.tcl > /dev/null 2>&1
      status=$?
      ;;
    place)
      ln -s "$(realpath "$top/4_scan.odb")" "$build/4_scan.odb"
      SLICE_VIEWS=$views SDC=$folder/rop_top_flow.sdc \
        openroad -no_init -no_splash -exit flow/top/global_place.tcl > "$log" 2>&1
      status=$?
      ;;
    *)
      if [ -f "$folder/rop_top.v" ]; then
        cp "$folder/rop_top.v" "$build/1_synth.v"
      fi
      for step in floorplan pdn scan; do
        log=$build/$step.log
        openroad -no_init -no_splash -exit flow/top/$step.tcl > "$log" 2>&1
        status=$?
        [[ $status -ne 0 || $step == "$stage" ]] && break
      done
      ;;
  esac
  if [ $status -eq 0 ]; then
    echo "FAIL $name passed $stage"
    failures=$((failures + 1))
  elif ! grep -q "$message" "$log"; then
    echo "FAIL $name stopped without $message:"
    grep -m3 "ERROR\|Error" "$log"
    failures=$((failures + 1))
  else
    echo "pass $name: $(grep -m1 "$message" "$log" | cut -c1-100)"
  fi
done < "$list"
exit $((failures > 0))
