#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# a whole sign-off run of one level, passed only with its verdict SIGNOFF PASS
whole_run() {
  rm -f "build/signoff/$2/report.json"
  make "$1"
  local verdict=$(/usr/bin/python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
    "build/signoff/$2/report.json")
  echo "verdict $2: ${verdict:-none}"
  [ "$verdict" = PASS ]
}

# both levels from the committed files through their streams and views
step layouts make final-nlss_diffusion gds-nlss_diffusion views-final-nlss_diffusion final-nlss_top gds-nlss_top

# the whole sign-off of each level, the partition first, since the top's check of levels reads its report
step signoff_partition whole_run signoff-nlss_diffusion nlss_diffusion
step signoff_top whole_run signoff-nlss_top nlss_top

# own checks on the final layouts: flat timing and skew, scan shift, thresholds, power, and the combined
# drop, which takes the power check's activity of the workload
step flat make check-flat
step scan make CHECK_STAGE=final CHECKS=build/checks_final check-scan-nlss_diffusion check-scan-nlss_top
step threshold make CHECK_STAGE=final check-vt
step hold_classes make hold-classes
step power make CHECK_STAGE=final POWER=build/power_final check-power
step ir_combined make check-ir check-ir-bad

# hand-off views, each read back, and the IR and power reports, with their checksums; the reports'
# generators must fail on bad inputs
step handoff make handoff
step reports_bad make reports-bad

echo "checks:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
