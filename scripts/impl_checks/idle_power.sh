#!/bin/bash
# Idle against workload standard-cell power of gsr_top with its slices, from two window activity tables
# Arguments: WORK TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF WORKLOAD_TSV IDLE_TSV; GSR_ROOT and PLATFORM_DIR set.
set -euo pipefail
work=$1
top_netlist=$(realpath "$2")
slice_netlist=$(realpath "$3")
top_spef=$(realpath "$4")
slice_spef=$(realpath "$5")
workload_tsv=$(realpath "$6")
idle_tsv=$(realpath "$7")
checks=$GSR_ROOT/scripts/impl_checks
mkdir -p "$work"
cd "$work"

# power in each window, both at once
pids=()
for window in workload idle; do
  activity=${window}_tsv
  env -u GSR_TEST_FREE GSR_TOP_NETLIST="$top_netlist" GSR_SLICE_NETLIST="$slice_netlist" GSR_TOP_SPEF="$top_spef" \
    GSR_SLICE_SPEF="$slice_spef" GSR_SDC="$GSR_ROOT"/flow/gsr_top/func.sdc GSR_ACTIVITY="${!activity}" \
    GSR_POWER_OUT=$PWD/$window.power sta -no_init -exit "$checks"/window_power.tcl > power_$window.log 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait $pid || status=1; done
if [ $status -ne 0 ]; then
  echo "FAIL idle-power: a power session failed ($PWD/power_workload.log, power_idle.log)"
  grep -h -v '^Warning' power_workload.log power_idle.log | grep -i 'error\|activity\|annotated' || true
  exit 1
fi
grep -h '^activity' power_workload.log power_idle.log
tclsh "$checks"/idle_ratio.tcl workload.power idle.power
