#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh    Sign-off of both levels and own checks
# ============================================================================
# Every step runs even after a failure, so one run shows all that is wrong.
# A step that cannot run, or runs out of time, counts as failed.

set -u
cd "$(dirname "$0")/.."

# A partial run names its steps and a folder of its own
out=${SIGNOFF_STEPS_OUT:-build/signoff_steps}
only=${SIGNOFF_STEPS:-}
step_timeout=${SIGNOFF_STEP_TIMEOUT:-3600}
summary=$out/summary.txt

rm -rf "$out"
mkdir -p "$out"
passed=()
failed=()

{
  echo "sign-off steps of $(git describe --always --dirty 2>/dev/null || echo 'an unknown commit'), $(date -u '+%Y-%m-%d %H:%M UTC')"
  if [ -n "$only" ]; then
    echo "partial run, steps $only"
  fi
  printf '%-5s %-15s %7s  %s\n' result step seconds command
} > "$summary"

# step NAME SECONDS COMMAND..., with SECONDS 0 for no time limit
step() {
  local name=$1 seconds=$2
  shift 2
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    return 0
  fi

  local log=$out/$name.log
  local start=$SECONDS
  local status
  echo "\$ $*" > "$log"
  if [ "$seconds" -gt 0 ]; then
    timeout --kill-after=60 "$seconds" "$@" >> "$log" 2>&1
  else
    "$@" >> "$log" 2>&1
  fi
  status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "signoff_steps: $name stopped after $seconds s" >> "$log"
  fi

  local result=PASS
  if [ "$status" -eq 0 ]; then
    passed+=("$name")
  else
    result=FAIL
    failed+=("$name")
  fi
  local elapsed=$((SECONDS - start))
  echo "$result  $name  ($elapsed s)"
  printf '%-5s %-15s %7d  %s\n' "$result" "$name" "$elapsed" "$*" >> "$summary"
  grep -E '^(== |netlist: |SIGNOFF [A-Z]+|signoff_steps: |flat_timing (placed|routed) |flat_goals: |[a-z_]+: (PASS|FAIL))|No rule to make target' "$log" \
    | sed 's/^/      /' >> "$summary"
  if [ "$result" = FAIL ]; then
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# Only a PASS verdict signs a level off. OPEN also exits 0, so the verdict
# is read back from the run's report.
sign_off() {
  local target=$1 level=$2
  make --no-print-directory "$target" || return 1
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    "build/signoff/$level/report.json") || return 1
  echo "signoff_steps: $level verdict $verdict"
  [ "$verdict" = PASS ]
}

# The own checks take the layouts as the sign-off steps left them. A layout
# stage that failed there is not started again by every check, which would
# only fail later on the same stage.
own=(make --no-print-directory -o build/bin_tile/final.def -o build/bin_top/final.def)

# The locked bench at the 1.06 GHz grade's core period, in the simulator
step bench_1060 "$step_timeout" make --no-print-directory bench-grade

# Sign-off of the tile, then the top
step signoff_tile 0 sign_off signoff-tile bin_tile
step signoff_top 0 sign_off signoff-top-alone bin_top

# The tile's power over the mixed run and its goal. The run takes only the
# power check and the goals, so its verdict is PARTIAL and the goals'
# status is read back from its report.
power_goals() {
  local run=$1
  make --no-print-directory -o build/bin_tile/final.def workload-power WORKLOAD=mixed || return 1
  local status
  status=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["goals"]["status"])' \
    "build/signoff/$run/report.json") || return 1
  echo "signoff_steps: $run goals $status"
  [ "$status" = pass ]
}

step power_mixed 0 power_goals power_mixed

# The top's own cells in the sign-off's virus window, against their goals
step power_top "$step_timeout" "${own[@]}" power-top-goals

# Flat timing of the routed levels and its slack goals
step flat_timing "$step_timeout" "${own[@]}" flat-timing flat-goals FLAT_STAGE=routed

# Scan shift and reset from unknown on the final netlists
step scan_tile "$step_timeout" "${own[@]}" sim-scan-tile
step scan_top "$step_timeout" "${own[@]}" sim-scan-top
step reset_tile "$step_timeout" "${own[@]}" sim-reset-tile
step reset_top "$step_timeout" "${own[@]}" sim-reset-top-final

# Resets of the top at their hazards, on the RTL at the core and fabric
# periods
step reset_defects "$step_timeout" "${own[@]}" bench-reset-defects

# Vt mix, floorplan and scan chains of the final layouts
step vt_tile "$step_timeout" "${own[@]}" final-vt-tile
step vt_top "$step_timeout" "${own[@]}" final-vt-top
step floorplan_tile "$step_timeout" "${own[@]}" final-floorplan-tile
step floorplan_top "$step_timeout" "${own[@]}" final-floorplan-top

# Spare cells
step spare_cells "$step_timeout" "${own[@]}" spare-check

# Summary
if [ $((${#passed[@]} + ${#failed[@]})) -eq 0 ]; then
  line="signoff: FAIL, no step ran (SIGNOFF_STEPS='$only')"
elif [ "${#failed[@]}" -gt 0 ]; then
  line="signoff: FAIL, ${#failed[@]} failed (${failed[*]}), ${#passed[@]} passed (${passed[*]:-none})"
else
  line="signoff: PASS, ${#passed[@]} passed (${passed[*]})"
fi
echo "$line" >> "$summary"
echo
echo "$line"
[ "${#failed[@]}" -eq 0 ] && [ "${#passed[@]}" -gt 0 ]
