#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
JOBS="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

# Every step runs, so that one failure does not hide the others
step() {
  local name="$1"
  shift
  echo
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Function
step "lock, design and bench"     make bench
step "mutants"                    make mutants SIGNOFF_JOBS="$JOBS"
step "unit benches"               make -j 4 unit
step "four-state reset check"     make reset-check
step "clock gate activity"        make gate-activity
step "coverage"                   make coverage

# Flow through placement
step "synthesis, floorplan, scan and placement"   make place
step "equivalence of the placed netlist"          make equiv-placed
step "constraints and taps on the placed layout"  make early
step "supplies, macros and constraint names"      make check-place
step "floorplan and scan rules"                   make check-floorplan
step "scan shift through every chain"             make scan-check

echo
for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
