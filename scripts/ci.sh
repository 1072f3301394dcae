#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
JOBS="${CI_JOBS:-8}"

step() {
  echo
  echo "== $1"
}

# Function
step "lock, design and bench"
make bench

step "mutants"
make mutants SIGNOFF_JOBS="$JOBS"

step "unit benches"
make -j 4 unit

step "four-state reset check"
make reset-check

# Flow through placement
step "synthesis, floorplan, scan and placement"
make place

step "equivalence of the placed netlist"
make eqcheck-placed

step "constraints and taps on the placed layout"
make early

step "floorplan and scan rules"
make check-floorplan

echo
echo "ci: every step passed"
