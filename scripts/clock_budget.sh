#!/usr/bin/env bash
# ============================================================================
# clock_budget.sh : clock insertion delay and skew
# ============================================================================
cd "$(dirname "$0")/.."

# CLOCK_BUDGET_LIMITS names a Tcl file that overrides the limit table. Give
# such a run its own FLAT_TAG so that it keeps apart from the real reports.
CORNERS="${CORNERS:-ss ff}" FLAT_ALSO=clock_budget FLAT_EXIT_ON=clock_budget FLAT_SUMMARY=budget \
    exec scripts/flat_timing.sh "${@:-high low scan capture}"
