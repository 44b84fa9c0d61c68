#!/usr/bin/env bash
# Runs the checks that every landing must pass, each into its own log, and ends with a
# count line. A step that cannot run counts as failed.
set -u -o pipefail

log_dir=build/ci
results=$log_dir/results.txt
mkdir -p "$log_dir"
: > "$results"

# A step prints its verdict when it ends, also in the background, and the count is
# taken from the verdicts recorded in build/ci/results.txt.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - started)) s)" | tee -a "$results"
    return 0
  fi
  local verdict="FAIL  $name ($((SECONDS - started)) s)"
  echo "$verdict" >> "$results"
  printf '%s, last lines of %s:\n%s\n' "$verdict" "$log_dir/$name.log" "$(tail -n 25 "$log_dir/$name.log" | sed 's/^/      /')"
  return 1
}

function_run() {
  local config=$1 checks=$2 cores=$3 out=$4
  signoff run "$config" --only "$checks" -j "$cores" --out "$out"
  local status=$?
  [ -f "$out/report.json" ] || { echo "no report.json in $out"; return 1; }
  return $status
}

# An early run judges a placed database only after its placement step passed, since a
# failed layout stage can leave its files behind.
early_run() {
  local placed_by=$1 config=$2 def=$3 out=$4
  grep -q "^pass  $placed_by " "$results" || { echo "not run: $placed_by did not pass"; return 1; }
  signoff run "$config" --early "$def" -j "$MAKE_CORES" --out "$out"
}

# Cores
# Of the machine's 15, the make steps take 4, one step at a time at the tools' own
# thread counts (routing is held to 4 as well), and the early runs take their turn
# among them. The function runs share the other 11. Make steps must not run side by
# side, because every one of them rewrites the shared input stamps.
MAKE_CORES=4
export ROUTE_THREADS=$MAKE_CORES
TOP_CORES=6
SLICE_CORES=3
BENCH_CORES=2
FULL_CHECKS=lock,design,bench,coverage,mutants
BENCH_CHECKS=lock,design,bench

# Release 3.0's top is placed with the views of its placed slice. Once CI has routed
# the slice, make would otherwise write the views again from it and place the top again.
export LP_ABSTRACT_SOURCE=place

# Locked limits
step lock signoff lock

# Patched copies of the RTL and testbench of releases 1.1, 2.0, 2.1 and 3.0
step eco_source make --no-print-directory eco-source
step grade_source make --no-print-directory grade-source
step eco21_source make --no-print-directory eco21-source
step lp_source make --no-print-directory lp-source

# Release 3.0 at both levels, with coverage and mutants, beside the make steps
step function_3_0_top function_run signoff/stats_engine_1200_lp.toml $FULL_CHECKS $TOP_CORES $log_dir/function_3_0_top &
step function_3_0_slice function_run signoff/stats_slice_1200_lp.toml $FULL_CHECKS $SLICE_CORES $log_dir/function_3_0_slice &

# Older releases' benches, one after another
(
  step function_2_1_top function_run signoff/stats_engine_1200_eco.toml $BENCH_CHECKS $BENCH_CORES $log_dir/function_2_1_top
  step function_2_0_top function_run signoff/stats_engine_1200.toml $BENCH_CHECKS $BENCH_CORES $log_dir/function_2_0_top
  step function_2_0_slice function_run signoff/stats_slice_1200.toml $BENCH_CHECKS $BENCH_CORES $log_dir/function_2_0_slice
  step function_1_1_top function_run signoff/stats_engine_eco.toml $BENCH_CHECKS $BENCH_CORES $log_dir/function_1_1_top
  step function_1_0_top function_run signoff/stats_engine.toml $BENCH_CHECKS $BENCH_CORES $log_dir/function_1_0_top
  step function_1_0_slice function_run signoff/stats_slice.toml $BENCH_CHECKS $BENCH_CORES $log_dir/function_1_0_slice
) &

# Own checks on bad inputs
step restricted_list make --no-print-directory test-restricted-list
step netlist_checks_self_test make --no-print-directory test-netlist-checks
step equivalence_self_test make --no-print-directory test-eq
step compare_lef_self_test make --no-print-directory test-compare-lef
step power_breakdown_self_test make --no-print-directory test-power-breakdown

# Deliberate bugs, and bench runs that sign-off's bench may not take
step lp_faults make --no-print-directory lp-sim-faults
step eco21_faults make --no-print-directory eco21-sim-faults
step eco21_probes make --no-print-directory eco21-sim-probes
step eco_faults make --no-print-directory eco-sim-faults
step grade_faults make --no-print-directory grade-sim-faults
step grade_presets make --no-print-directory grade-sim-presets

# Release 3.0's slice
# Its pins come from release 2.0's pins stages, and those from release 1.0's, so make
# builds the early stages of both releases first.
step lp_slice_global_place make --no-print-directory build/stats_slice_1200_lp/global_place/stats_slice.odb
step lp_slice_equivalence make --no-print-directory lp-eq-slice-placed
step lp_slice_place make --no-print-directory lp-place-slice
step lp_slice_early early_run lp_slice_place signoff/stats_slice_1200_lp.toml build/stats_slice_1200_lp/place/stats_slice.def build/stats_slice_1200_lp/early

# Floorplan and scan targets on the routed slice, whose utilization bar counts the
# clock tree and repair
step lp_slice_route make --no-print-directory lp-finish-slice
step lp_slice_floorplan_check make --no-print-directory lp-floorplan-check
step floorplan_check_self_test make --no-print-directory test-floorplan-check
step layout_checks_self_test make --no-print-directory test-layout-checks

# Release 3.0's top. The early run reads the slice's timing views of every corner.
step lp_top_place make --no-print-directory lp-place-top lp-slice-abstract
step lp_top_early early_run lp_top_place signoff/stats_engine_1200_lp.toml build/stats_engine_1200_lp/place/stats_engine.def build/stats_engine_1200_lp/early
step lp_top_floorplan_check make --no-print-directory lp-top-floorplan-check
step top_floorplan_check_self_test make --no-print-directory test-top-floorplan-check

# Own sign-off scripts on bad inputs from the placed databases
step own_checks_self_test make --no-print-directory lp-test-own-checks

# Restricted list and SLVT share
step netlist_checks make --no-print-directory check-netlists \
  NETLISTS="build/lp/synth/stats_slice/synth.v build/lp/synth/stats_engine/synth.v build/stats_slice_1200_lp/global_place/stats_slice.v"

wait

passed=$(grep -c '^pass' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(grep '^FAIL' "$results" | awk '{ print $2 }' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
