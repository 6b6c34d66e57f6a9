#!/usr/bin/env bash
# ===========================================================================
# ci.sh  Integration steps with a pass and fail count
# ===========================================================================
set -uo pipefail

# The cluster's early check reads views of the placed slice, since the
# integration run stops at placement.
steps=(
  "lint"
  "xcheck"
  "lanes"
  "eco-retry"
  "signoff-function"
  "coverage"
  "place-slice"
  "check-floorplan"
  "check-floorplan-faults"
  "early FLOW_VIEW_STAGE=3_place"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  echo "==== $step"
  if make --no-print-directory $step; then
    passed=$((passed + 1))
    echo "==== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "==== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
