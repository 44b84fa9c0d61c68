#!/usr/bin/env bash
# Runs the checks that every landing must pass, each into its own log, and ends with a
# count line. A step that cannot run counts as failed.
set -u -o pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}


function_run() {
  local config=$1 out=$2
  signoff run "$config" --only "$FUNCTION_CHECKS" --out "$out" -j "$SIGNOFF_CORES"
  local status=$?
  [ -f "$out/report.json" ] || { echo "no report.json in $out"; return 1; }
  return $status
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
SIGNOFF_CORES=${SIGNOFF_CORES:-8}

# Locked limits
step lock signoff lock

# The project's own checks, each first on a bad input
step restricted_list make --no-print-directory test-restricted-list
step netlist_checks_self_test make --no-print-directory test-netlist-checks
step equivalence_self_test make --no-print-directory test-eq

# Testbench and mutants on each level
step function_slice function_run signoff/stats_slice.toml build/ci/function_slice
step function_top function_run signoff/stats_engine.toml build/ci/function_top

# Release 1.1: its testbench on the patched copy of the RTL
eco_function_run() {
  local FUNCTION_CHECKS=lock,design,bench
  function_run signoff/stats_engine_eco.toml build/ci/function_eco
}
step eco_source make --no-print-directory eco-source
step function_eco eco_function_run
step eco_faults make --no-print-directory eco-sim-faults

# Release 2.0: its lock, design and bench on the patched copy, the bench presets that
# sign-off's bench leaves out, and the deliberate bugs of its patches
grade_function_run() {
  local FUNCTION_CHECKS=lock,design,bench
  function_run signoff/stats_engine_1200.toml build/ci/function_grade
}
step grade_source make --no-print-directory grade-source
step function_grade grade_function_run
step grade_presets make --no-print-directory grade-sim-presets
step grade_faults make --no-print-directory grade-sim-faults

# Slice: synthesis through global placement, then equivalence of that netlist with the RTL
step slice_global_place make --no-print-directory global-place-slice
step slice_equivalence make --no-print-directory eq-slice EQ_SLICE_NETLIST=build/stats_slice/global_place/stats_slice.v

# Slice placement and the early sign-off run on it, then the routed slice's floorplan
# and scan targets (its utilization is judged after the clock tree and repair)
step slice_place make --no-print-directory place-slice
step slice_route make --no-print-directory finish-slice
step slice_floorplan_check make --no-print-directory floorplan-check
step slice_floorplan_check_self_test make --no-print-directory test-floorplan-check
step slice_layout_checks_self_test make --no-print-directory test-layout-checks
step slice_early make --no-print-directory early-slice

# Top: placement with the slice's views, its floorplan targets and the early run
step top_place make --no-print-directory place-top
step top_floorplan_check make --no-print-directory top-floorplan-check
step top_floorplan_check_self_test make --no-print-directory test-top-floorplan-check
step top_early make --no-print-directory early-top

# Release 2.0: both levels placed with release 1.0's pins and the spare cells, and the
# early run on each; the slice's views for the top come from its placed database
step grade_slice_place make --no-print-directory grade-place-slice
step grade_slice_early make --no-print-directory grade-early-slice
step grade_top_place make --no-print-directory grade-place-top
step grade_top_early make --no-print-directory grade-early-top
step compare_lef_self_test make --no-print-directory test-compare-lef

# The own sign-off scripts, each on its bad input, and on the placed databases
step own_check_views make --no-print-directory check-views CHECK_STAGE=place
step own_checks_self_test make --no-print-directory test-own-checks CHECK_STAGE=place

# Restricted list and SLVT share on every netlist made so far
step netlist_checks make --no-print-directory check-netlists \
  NETLISTS="build/synth/stats_slice/synth.v build/synth/stats_engine/synth.v build/stats_slice/global_place/stats_slice.v"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
