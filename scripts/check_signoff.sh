#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.result
declare -A running=()
order=()

# a step writes its log and a result line; steps that do not depend on each other run side by side, each
# at the thread count that its own make or sign-off call pins
run_step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > "$logs/$name.result"
  elif [ $status -eq 3 ]; then
    { echo "OPEN $name ($(( $(date +%s) - start )) s), every failed item on the pending list:"
      grep -E '^(FAIL|ERROR|OPEN) ' "$logs/$name.log" | sed 's/^/    /'; } > "$logs/$name.result"
  else
    { echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $logs/$name.log:"
      tail -n 25 "$logs/$name.log" | sed 's/^/    /'; } > "$logs/$name.result"
  fi
}

start_step() {
  local name=$1
  order+=("$name")
  run_step "$@" &
  running[$name]=$!
}

wait_for() {
  local name
  for name in "$@"; do
    if [ -n "${running[$name]:-}" ]; then
      wait "${running[$name]}"
      unset "running[$name]"
      head -n 1 "$logs/$name.result"
    fi
  done
}

passed() {
  local name
  for name in "$@"; do
    grep -q '^PASS ' "$logs/$name.result" 2>/dev/null || return 1
  done
}

# a whole sign-off run of one level, passed only with its verdict SIGNOFF PASS; OPEN, where every failure
# stands on the pending list, is told apart and does not pass either
whole_run() {
  local level=$1
  shift
  rm -f "build/signoff/$level/report.json"
  make "$@"
  local verdict=$(/usr/bin/python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
    "build/signoff/$level/report.json")
  echo "verdict $level: ${verdict:-none}"
  [ "$verdict" = PASS ] && return 0
  [ "$verdict" = OPEN ] && return 3
  return 1
}

# flat timing of one mode at both corners, OPEN where it fails only as its pending row gives, each corner's
# figures and paths compared with the row
flat_pending() {
  local mode=$1
  local key=flat_timing_$mode
  rm -f "build/flat/timing_${mode}_slow.log" "build/flat/timing_${mode}_fast.log"
  make -k "check-flat-timing-$mode-slow" "check-flat-timing-$mode-fast"
  local status=$?
  grep -q "^$key " signoff/pending || return $status
  /usr/bin/python3 scripts/check_pending_flat.py --pending signoff/pending --key "$key" \
    --log "SS=build/flat/timing_${mode}_slow.log" --log "FF=build/flat/timing_${mode}_fast.log" && return 3
  return 1
}

# a step that cannot start since a step that it needs failed
skipped() {
  echo "it needs $*, which failed"
  return 1
}
after() {
  local needs=$1
  shift
  if passed $needs; then "$@"; else skipped $needs; fi
}

# release 1.0's levels through their streams and views, then the ECOs of releases 1.1 and 1.2 on the routed
# top and partition, and the cell models that the netlist simulations below share
start_step layouts make final-nlss_diffusion gds-nlss_diffusion views-final-nlss_diffusion final-nlss_top gds-nlss_top
wait_for layouts
start_step eco_layout after layouts make eco-src final-nlss_top_eco final-nlss_diffusion_eco gds-nlss_diffusion_eco \
  views-final-nlss_diffusion_eco gds-nlss_top_eco build/checks/cells/stamp
wait_for eco_layout

# the 1.2 GHz grade's levels through their streams and views, laid out anew from its copy of the sources
start_step grade_layouts make GRADE=1200 final-nlss_diffusion gds-nlss_diffusion views-final-nlss_diffusion final-nlss_top \
  gds-nlss_top
wait_for grade_layouts

# release 2.1: power and area recovered by ECO on the grade's routed levels, with the recovered partition's stream,
# views and abstract
start_step grade_recovery after grade_layouts make GRADE=1200 recovered

# the power runs of releases 1.0 and 1.2, three netlist simulations each, side by side on one thread each;
# the netlist checks and hold classes beside them
start_step power after layouts make -j 3 THREADS=1 CHECK_STAGE=final POWER=build/power_final check-power
start_step power_eco after eco_layout make -j 3 THREADS=1 check-power-eco
start_step scan after layouts make CHECK_STAGE=final CHECKS=build/checks_final check-scan-nlss_diffusion check-scan-nlss_top
start_step scan_eco after eco_layout make check-scan-eco
start_step threshold after layouts make CHECK_STAGE=final check-vt
start_step threshold_eco after eco_layout make check-vt-eco
start_step floorplan_eco after eco_layout make check-floorplan-nlss_top_eco check-floorplan-nlss_diffusion_eco
start_step clock_net_bad after eco_layout make check-clock-net-bad
start_step hold_classes after layouts make hold-classes
start_step grade_power after grade_layouts make GRADE=1200 -j 3 THREADS=1 CHECK_STAGE=final POWER=build/g1200/power_final \
  check-power
start_step grade_checks after grade_layouts make GRADE=1200 CHECK_STAGE=final CHECKS=build/g1200/checks_final \
  check-scan-nlss_diffusion check-scan-nlss_top check-vt check-floorplan-final check-xprop check-gating check-latency \
  check-clock-net hold-stages hold-stages-bad
wait_for grade_recovery
start_step grade_recovered_power after grade_recovery make GRADE=1200 -j 3 THREADS=1 check-power-recovered
start_step grade_recovered_checks after grade_recovery make GRADE=1200 check-floorplan-recovered check-scan-recovered \
  check-vt-recovered check-clock-net-recovered hold-stages-recovered

# the whole sign-off of each level, the partitions first, since the tops' checks of levels read their reports;
# the grade's runs, releases 2.0 and 2.1, with the release bars
start_step signoff_partition after layouts whole_run nlss_diffusion signoff-nlss_diffusion
start_step signoff_partition_eco after eco_layout whole_run nlss_diffusion_eco signoff-nlss_diffusion_eco
start_step signoff_grade_partition after grade_layouts whole_run nlss_diffusion_1200 GRADE=1200 SIGNOFF_FLAGS=--release \
  signoff-nlss_diffusion
start_step signoff_recovered_partition after grade_recovery whole_run nlss_diffusion_1200_eco GRADE=1200 \
  SIGNOFF_FLAGS=--release signoff-nlss_diffusion_1200_eco
wait_for signoff_partition signoff_partition_eco signoff_grade_partition signoff_recovered_partition
start_step signoff_top after layouts whole_run nlss_top signoff-nlss_top
start_step signoff_eco after eco_layout whole_run nlss_top_eco signoff-nlss_top_eco

# flat timing and skew of each top with the partition, from the whole runs' netlists and wires
wait_for signoff_top
start_step flat make check-flat-timing-func-slow check-flat-timing-func-fast check-flat-skew check-flat-bad
start_step flat_shift flat_pending shift

# the grade's tops after the releases' tops, since three at once would not fit the machine's memory, release 2.0's
# in the place of release 1.0's and release 2.1's in the place of release 1.2's, then their flat timing in both
# modes and skew
start_step signoff_grade_top after grade_layouts whole_run nlss_top_1200 GRADE=1200 SIGNOFF_FLAGS=--release signoff-nlss_top
wait_for signoff_eco
start_step flat_eco make check-flat-eco
start_step signoff_recovered_top after grade_recovery whole_run nlss_top_1200_eco GRADE=1200 SIGNOFF_FLAGS=--release \
  signoff-nlss_top_1200_eco
wait_for signoff_grade_top
start_step grade_flat make GRADE=1200 check-flat-timing check-flat-skew
wait_for signoff_recovered_top
start_step grade_recovered_flat make GRADE=1200 check-flat-recovered

# the combined drop of each top, which takes its power runs' activity of the workload
wait_for power power_eco
start_step ir_combined after power make check-ir check-ir-bad
start_step ir_combined_eco after power_eco make check-ir-eco
wait_for grade_power
start_step grade_ir after grade_power make GRADE=1200 check-ir
wait_for grade_recovered_power
start_step grade_recovered_ir after grade_recovered_power make GRADE=1200 check-ir-recovered
start_step grade_breakdown after grade_power make GRADE=1200 power-breakdown
start_step grade_recovered_breakdown after grade_recovered_power make GRADE=1200 power-breakdown-recovered

# hand-off views of releases 1.0 and 1.2 and of the grade, each read back, and the IR and power reports, with their
# checksums; the reports' generators must fail on bad inputs
wait_for ir_combined ir_combined_eco flat flat_shift flat_eco scan scan_eco threshold threshold_eco floorplan_eco hold_classes \
  grade_checks grade_flat grade_ir grade_recovered_checks grade_recovered_flat grade_recovered_ir grade_breakdown \
  grade_recovered_breakdown
start_step handoff make handoff
start_step grade_handoff make GRADE=1200 handoff
wait_for handoff grade_handoff
start_step reports_bad after handoff make reports-bad
start_step grade_reports_bad after grade_handoff make GRADE=1200 reports-bad
wait_for reports_bad grade_reports_bad

failures=""
opened=""
passed_count=0
for name in "${order[@]}"; do
  if passed "$name"; then
    passed_count=$((passed_count + 1))
  elif grep -q '^OPEN ' "$logs/$name.result"; then
    opened="$opened $name"
    tail -n +2 "$logs/$name.result"
  else
    failures="$failures $name"
    tail -n +2 "$logs/$name.result"
  fi
done
echo "open:$opened"
echo "checks:$failures"
echo "$passed_count passed, $(echo $opened | wc -w) open, $(echo $failures | wc -w) failed"
[ -z "$failures" ] && [ -z "$opened" ]
