#!/usr/bin/env bash
# ============================================================================
# signoff.sh : the sign-off run and the project's own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
JOBS="${SIGNOFF_JOBS:-8}"
passed=0
failed=0
failures=()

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

step "sign-off, both modes, every corner" \
  signoff run signoff/springsnail_upt.toml -j "$JOBS" --out build/signoff/full
step "clock skew and insertion per domain"  make clock-report
step "reset distribution"                   make reset-report
step "hold-buffer table"                    make hold-table
step "scan shift through every chain"       make scan-check SCAN_CHECK_STAGE=6_final
step "four-state reset check"               make reset-check
step "floorplan rules and utilization"      make check-floorplan
step "floorplan rules on the routed layout" make check-floorplan-final
step "supply via and wire current"         make supply-current
step "synchronizer MTBF"                    make sync-mtbf SYNC_MTBF_JOBS="$JOBS"
step "crosstalk delay and glitch"           make signal-integrity SI_JOBS="$JOBS"
step "spacing of the wide rule's wires"     make spacing-check

echo
for name in "${failures[@]}"; do
  echo "signoff: failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
