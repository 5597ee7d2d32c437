#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Partition, then the top on the partition's routed abstract
# ----------------------------------------------------------------------------
step partition_layout  make gds abstract timing-final image DESIGN=dfi_subchannel
step partition_signoff signoff run signoff/dfi_subchannel.toml -j 6
step top_layout        make gds-top timing-final-top image-top abstract-top
step top_signoff       signoff run signoff/dfi_gearbox.toml -j 6

# ----------------------------------------------------------------------------
# Checks that the sign-off command does not make
# ----------------------------------------------------------------------------
netlists=(build/dfi_gearbox/final.v build/dfi_subchannel/final.v)
step partition_floorplan make check-floorplan DESIGN=dfi_subchannel
step top_floorplan       make check-floorplan-top
step reset_xcheck        bash scripts/xcheck_reset.sh --netlist "${netlists[@]}"
step netlist_switch      bash scripts/sim_netlist.sh "${netlists[@]}" --test freq_switch
step scan_shift          bash scripts/sim_scan_shift.sh "${netlists[@]}"
step flat_timing         env FLAT_ALSO=gating_checks,clock_budget,clock_segments \
                             bash scripts/flat_timing.sh high low scan capture
step gating_table        bash scripts/gating_checks.sh --reports build/flat
step timed_switch        bash scripts/sim_timed_switch.sh

# ----------------------------------------------------------------------------
# Hand-off views, read back
# ----------------------------------------------------------------------------
step views               make views views-check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
