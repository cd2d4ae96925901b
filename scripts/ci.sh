#!/usr/bin/env bash
# ============================================================================
# ci.sh   Landing checks: bench, mutants, flow to placement
# ============================================================================

set -uo pipefail

cores="${NUM_THREADS:-8}"
config=signoff/griffin_xae.toml
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Function: the bench on the RTL, coverage and mutants
step function signoff run $config --only lock,design,bench,coverage,mutants -j "$cores" --out ${BUILD:-build}/signoff/ci_function

# Flow through global placement, which stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply
step global_place make global_place NUM_THREADS="$cores"

# Floorplan and scan targets, and the same check seen to fail on a bad copy
step check_floorplan make check_floorplan NUM_THREADS="$cores"
step check_floorplan_bad make check_floorplan_bad NUM_THREADS="$cores"

# The spare cell check, seen to fail on a placed copy without the clusters
# around the merge pipeline
step place make ${BUILD:-build}/flow/5_place.odb NUM_THREADS="$cores"
step check_spares_bad make check-spares-bad CHECK_DB=${BUILD:-build}/flow/5_place.odb

# Constraints and taps of the placed database in every mode and corner. It
# is judged once the chains are stitched, since the shift SDC's multicycle
# from scan_en to scan_out needs the port gates that stitching connects.
step stitch make ${BUILD:-build}/flow/5_2_stitch.odb NUM_THREADS="$cores"
step early signoff run $config --early ${BUILD:-build}/flow/5_2_stitch.odb -j "$cores" --out ${BUILD:-build}/signoff/ci_early

# The port-arc check of the hand-off views, seen to fail on hand-written models
step check_ports_bad make check-ports-bad

for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
