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
step "hold-buffer table"                    make hold-table
step "scan shift through every chain"       make scan-check SCAN_CHECK_STAGE=6_final
step "four-state reset check"               make reset-check
step "floorplan rules and utilization"      make check-floorplan
step "floorplan rules on the routed layout" make check-floorplan-final
step "supply via and wire current"         make supply-current

# Release 1.2: the metal-only ECO on release 1.1's spare cells
step "ECO sign-off, both modes, every corner" \
  signoff run signoff/springsnail_upt_eco.toml -j "$JOBS" --out build/signoff/eco
step "ECO clock skew and insertion"         make eco-clock-report
step "ECO hold-buffer table"                make eco-hold-table
step "ECO scan shift through every chain"   make eco-scan-check
step "ECO four-state reset check"           make eco-reset-check
step "ECO floorplan rules and utilization"  make eco-check-floorplan
step "ECO supply via and wire current"      make eco-supply-current

echo
for name in "${failures[@]}"; do
  echo "signoff: failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
