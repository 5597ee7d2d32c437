#!/usr/bin/env bash
# ============================================================================
# gating_checks.sh : clock-mux gating checks over modes and corners
# ============================================================================
cd "$(dirname "$0")/.."

FLAT_ALSO=gating_checks FLAT_EXIT_ON=gating_checks FLAT_SUMMARY=gating \
    exec scripts/flat_timing.sh "${@:-high low scan}"
