# ============================================================================
# tight_clock_limits.tcl : clock limits below the measured trees
# ============================================================================

# Read by clock_budget.tcl through CLOCK_BUDGET_LIMITS. Every tree is longer
# and wider than these figures, so the run must fail on each item.

#   item                       limit (ps)
set budget_limit(insertion)    50.0
set budget_limit(skew)         1.0
set budget_limit(cross_level)  1.0
