#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : releases 1.2 and 1.2.1, the layouts of release 1.1 signed
#                  off and checked at both speed grades, DDR5-8000 and DDR5-8800
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Release 1.0 layouts, then the hold ECO of each level on them
# ----------------------------------------------------------------------------
step partition_layout  make gds abstract timing-final image DESIGN=dfi_subchannel
step top_layout        make gds-top timing-final-top image-top abstract-top
step partition_eco     make gds abstract timing-start timing-final image DESIGN=dfi_subchannel_eco
step top_eco           make gds-top timing-final-top image-top abstract-top TOP_LEVEL=dfi_gearbox_eco
step partition_signoff signoff run signoff/dfi_subchannel_eco.toml -j 6
step top_signoff       signoff run signoff/dfi_gearbox_eco.toml -j 6

# ----------------------------------------------------------------------------
# Hand-off views, read back
# ----------------------------------------------------------------------------
step views make views views-check VIEWS_PARTITION=dfi_subchannel_eco VIEWS_TOP=dfi_gearbox_eco

# ----------------------------------------------------------------------------
# Checks that the sign-off command does not make, on the ECO netlists
# ----------------------------------------------------------------------------
# Flat timing reads the top's hand-off constraints, so that its port budgets
# count from the reference registers of the top's own timing.
export FLAT_SDC_DIR=build/views/dfi_gearbox_eco
export FLAT_BUILD=build/flat_eco
export FLAT_TOP_DIR=build/dfi_gearbox_eco
export FLAT_PART_DIR=build/dfi_subchannel_eco
export SIMCHK_DIR=build/simchk_eco
netlists=("$FLAT_TOP_DIR/final.v" "$FLAT_PART_DIR/final.v")

# The ECO keeps the released placement, whose floorplan checks still hold
step partition_floorplan make check-floorplan DESIGN=dfi_subchannel
step top_floorplan       make check-floorplan-top
step reset_xcheck        bash scripts/xcheck_reset.sh --netlist "${netlists[@]}"
step netlist_switch      bash scripts/sim_netlist.sh "${netlists[@]}" --test freq_switch
step scan_shift          bash scripts/sim_scan_shift.sh "${netlists[@]}"

# Flat timing, SS and FF side by side once both levels are extracted. The
# scan mode and the capture setting also measure the boundary skew.
flat_runs() {
    local also=$1
    shift
    local status=0
    CORNERS=" " bash scripts/flat_timing.sh high > "$out/flat_extract.log" 2>&1
    for corner in ss ff; do
        CORNERS=$corner FLAT_ALSO=$also bash scripts/flat_timing.sh "$@" \
            > "$out/flat_$corner.log" 2>&1 &
    done
    for job in $(jobs -p); do
        wait "$job" || status=1
    done
    cat "$out/flat_ss.log" "$out/flat_ff.log"
    return $status
}
step flat_timing_test    flat_runs gating_checks,clock_budget,clock_segments,boundary_skew scan capture
step flat_timing_mission flat_runs gating_checks,clock_budget,clock_segments high low
# The mode files resolved on the flat netlist take the port budgets' reference
# registers from the partitions' flops as well; the scan mode's DFI inputs
# miss hold at FF that way (listed in signoff/pending).
FLAT_SDC_DIR= FLAT_TAG=mode_files step flat_timing_mode_files flat_runs "" scan capture
step gating_table        bash scripts/gating_checks.sh --reports "$FLAT_BUILD"
step timed_switch        bash scripts/sim_timed_switch.sh

# ----------------------------------------------------------------------------
# The DDR5-8800 grade on the same layouts
# ----------------------------------------------------------------------------
# The grade's sign-off configurations set DFI_GRADE in their modes; the
# views, flat timing, the gating table and the timed switch take it from the
# environment. The netlists are those checked above, so scan shift, the
# reset check and the netlist switch in zero delay are not repeated.
export DFI_GRADE=8800
step partition_signoff_8800 signoff run signoff/dfi_subchannel_8800.toml -j 6
step top_signoff_8800       signoff run signoff/dfi_gearbox_8800.toml -j 6
step views_8800 make views views-check VIEWS_PARTITION=dfi_subchannel_eco VIEWS_TOP=dfi_gearbox_eco
export FLAT_TAG=grade_8800
export SIMCHK_DIR=build/simchk_eco_8800
step flat_timing_test_8800    flat_runs gating_checks,clock_budget,clock_segments,boundary_skew scan capture
step flat_timing_mission_8800 flat_runs gating_checks,clock_budget,clock_segments high low
step gating_table_8800        bash scripts/gating_checks.sh --reports "$FLAT_BUILD/$FLAT_TAG"
step timed_switch_8800        bash scripts/sim_timed_switch.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
