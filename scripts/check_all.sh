#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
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

# specification side: model and cases
step model_cases /usr/bin/python3 model/make_cases.py --check
step level_range /usr/bin/python3 model/check_range.py

# the pending row of a flat run that make signoff compares with the run's failures
step pending_flat make check-pending-flat-bad

# sign-off's function checks on the RTL, coverage among them
step signoff_top_function signoff run signoff/nlss_top.toml --only ${TOP_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
step signoff_partition_function signoff run signoff/nlss_diffusion.toml --only ${PARTITION_FUNCTION_CHECKS:-lock,design,bench,coverage}

# release 1.1: the change applied to a copy of the sources, and sign-off's function checks on that copy
step eco_sources make eco-src
step eco_model_cases /usr/bin/python3 build/eco/src/model/make_cases.py --check --output tests/cases
step signoff_eco_function signoff run signoff/nlss_top_eco.toml --only ${ECO_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# both levels through placement, the partition's equivalence, and the floorplan, scan and threshold targets
step place_partition make place-nlss_diffusion
step place_top make place-nlss_top
step equivalence_partition make equivalence-nlss_diffusion
step floorplan make check-floorplan
step scan make check-scan-nlss_diffusion check-scan-nlss_top
step threshold make check-vt
step reset_four_state make check-xprop
step clock_gating make check-gating

# sign-off's early checks on each placed level
step early_partition make early-nlss_diffusion
step early_top make early-nlss_top

# the ECOs of releases 1.1 and 1.2 on the routed top and partition of 1.0, and sign-off's early checks on them
step eco_layout make final-nlss_top_eco final-nlss_diffusion_eco
step early_eco_partition make early-nlss_diffusion_eco
step early_eco make early-nlss_top_eco

# the 1.2 GHz grade: its copy of the sources, the partition's latency, a register-port reset with detector passes
# queued, the partition placed and proved equal to its RTL, its floorplan, scan and threshold targets, and
# sign-off's early checks on both placed levels, the top's with the routed partition's views
step latency make check-latency check-latency-bad
step grade_sources make GRADE=1200 grade-src
step grade_latency make GRADE=1200 check-latency
step grade_register_reset make GRADE=1200 check-register-reset check-register-reset-bad
step grade_place_partition make GRADE=1200 place-nlss_diffusion
step grade_equivalence_partition make GRADE=1200 equivalence-nlss_diffusion
step grade_floorplan_partition make GRADE=1200 check-floorplan-nlss_diffusion
step grade_scan_partition make GRADE=1200 check-scan-nlss_diffusion
step grade_threshold_partition make GRADE=1200 check-vt-nlss_diffusion
step grade_early_partition make GRADE=1200 early-nlss_diffusion
step grade_place_top make GRADE=1200 place-nlss_top
step grade_early_top make GRADE=1200 early-nlss_top

# release 2.1: the recovery's stages on the grade's routed partition and top, and sign-off's early checks on both
step grade_recovery_partition make GRADE=1200 recover-nlss_diffusion
step grade_early_recovered_partition make GRADE=1200 early-nlss_diffusion_1200_eco
step grade_recovery_top make GRADE=1200 recover-nlss_top
step grade_early_recovered_top make GRADE=1200 early-nlss_top_1200_eco

echo "checks:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
