#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : release 1.5, built, signed off and checked at both speed
#                  grades, DDR5-8000 and DDR5-8800
# ============================================================================
# The partition is laid out and its hold ECO run on it, and the top is laid
# out on that ECO partition. Earlier releases are rebuilt from their own
# commits (README, Release).
#
# Two sequences run side by side once the ECO partition stands:
#   sign-off: the partition's and then the top's sign-off at each grade, one
#             whole sign-off at a time;
#   checks:   the top's layout, the hand-off views, the own checks of both
#             grades and the IR analyses with the SRAM clock gates held open.
# Each step is logged under build/release; the counts of both add up.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# The partition chain
# ----------------------------------------------------------------------------
step partition_layout make gds abstract timing-final image DESIGN=dfi_subchannel
step partition_eco    make gds abstract timing-start timing-final image DESIGN=dfi_subchannel_eco

# ----------------------------------------------------------------------------
# Sign-off sequence
# ----------------------------------------------------------------------------
# The top's sign-off reads the partition's at the same grade (levels), and
# the top's layout must stand before it starts.
signoff_sequence() {
    passed=0
    failed=0
    step partition_signoff signoff run signoff/dfi_subchannel_eco.toml -j 6
    touch "$out/partition_signoff.done"
    export DFI_GRADE=8800
    step partition_signoff_8800 signoff run signoff/dfi_subchannel_8800.toml -j 6
    touch "$out/partition_signoff_8800.done"
    unset DFI_GRADE
    while [ ! -e "$out/top_layout.done" ]; do sleep 30; done
    if [ "$(cat "$out/top_layout.done")" = ok ]; then
        step top_signoff signoff run signoff/dfi_gearbox.toml -j 6
        export DFI_GRADE=8800
        step top_signoff_8800 signoff run signoff/dfi_gearbox_8800.toml -j 6
        unset DFI_GRADE
    else
        echo "FAIL  top_signoff, top_signoff_8800: the top's layout failed"
        failed=$((failed + 2))
    fi
    echo "$passed $failed" > "$out/signoff_sequence.count"
}

# ----------------------------------------------------------------------------
# Checks sequence
# ----------------------------------------------------------------------------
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

checks_sequence() {
    passed=0
    failed=0
    rm -f "$out/top_layout.done"
    if step top_layout make gds-top timing-final-top image-top abstract-top; then
        echo ok > "$out/top_layout.done"
    else
        echo failed > "$out/top_layout.done"
    fi
    step views make views views-check VIEWS_PARTITION=dfi_subchannel_eco VIEWS_TOP=dfi_gearbox

    # Checks that the sign-off command does not make, on the final netlists.
    # Flat timing reads the top's hand-off constraints, so that its port
    # budgets count from the reference registers of the top's own timing.
    export FLAT_SDC_DIR=build/views/dfi_gearbox
    export FLAT_BUILD=build/flat
    export FLAT_TOP_DIR=build/dfi_gearbox
    export FLAT_PART_DIR=build/dfi_subchannel_eco
    export SIMCHK_DIR=build/simchk
    local netlists=("$FLAT_TOP_DIR/final.v" "$FLAT_PART_DIR/final.v")

    # The ECO partition keeps the routed partition's placement, whose
    # floorplan checks still hold
    step partition_floorplan make check-floorplan DESIGN=dfi_subchannel
    step top_floorplan       make check-floorplan-top
    step reset_xcheck        bash scripts/xcheck_reset.sh --netlist "${netlists[@]}"
    step netlist_switch      bash scripts/sim_netlist.sh "${netlists[@]}" --test freq_switch
    step scan_shift          bash scripts/sim_scan_shift.sh "${netlists[@]}"
    step flat_timing_test    flat_runs gating_checks,clock_budget,clock_segments,boundary_skew scan capture
    step flat_timing_mission flat_runs gating_checks,clock_budget,clock_segments high low
    # The mode files resolved on the flat netlist take the port budgets'
    # reference registers from the partitions' flops as well.
    FLAT_SDC_DIR= FLAT_TAG=mode_files step flat_timing_mode_files flat_runs "" scan capture
    step gating_table        bash scripts/gating_checks.sh --reports "$FLAT_BUILD"
    step timed_switch        bash scripts/sim_timed_switch.sh
    step hold_cells          python3 scripts/hold_cells.py "$FLAT_TOP_DIR/final.v"

    # The top's drop with every SRAM clocked on every cycle, from the
    # sign-off's power and IR checks in configurations of their own; their
    # partition power comes from the partition's sign-off at the grade.
    while [ ! -e "$out/partition_signoff.done" ]; do sleep 30; done
    step ir_sram_clocks_on signoff run signoff/dfi_gearbox_sram_clocks_on.toml --only power,ir \
        -j 3 --out build/signoff/dfi_gearbox-sram-clocks-on

    # The DDR5-8800 grade on the same layouts: the grade's sign-off
    # configurations set DFI_GRADE in their modes; the views, flat timing,
    # the gating table and the timed switch take it from the environment.
    # The netlists are those checked above, so scan shift, the reset check
    # and the netlist switch in zero delay are not repeated.
    export DFI_GRADE=8800
    step views_8800 make views views-check VIEWS_PARTITION=dfi_subchannel_eco VIEWS_TOP=dfi_gearbox
    export FLAT_TAG=grade_8800
    export SIMCHK_DIR=build/simchk_8800
    step flat_timing_test_8800    flat_runs gating_checks,clock_budget,clock_segments,boundary_skew scan capture
    step flat_timing_mission_8800 flat_runs gating_checks,clock_budget,clock_segments high low
    step gating_table_8800        bash scripts/gating_checks.sh --reports "$FLAT_BUILD/$FLAT_TAG"
    step timed_switch_8800        bash scripts/sim_timed_switch.sh
    while [ ! -e "$out/partition_signoff_8800.done" ]; do sleep 30; done
    step ir_sram_clocks_on_8800 signoff run signoff/dfi_gearbox_sram_clocks_on_8800.toml --only power,ir \
        -j 3 --out build/signoff/dfi_gearbox-8800-sram-clocks-on
    echo "$passed $failed" > "$out/checks_sequence.count"
}

rm -f "$out"/*.count "$out"/*.done
if [ "$failed" -eq 0 ]; then
    signoff_sequence > "$out/signoff_sequence.txt" 2>&1 &
    signoff_job=$!
    checks_sequence > "$out/checks_sequence.txt" 2>&1 &
    checks_job=$!
    wait "$signoff_job" "$checks_job"
    cat "$out/signoff_sequence.txt" "$out/checks_sequence.txt"
    for sequence in signoff_sequence checks_sequence; do
        if [ -e "$out/$sequence.count" ]; then
            read -r p f < "$out/$sequence.count"
            passed=$((passed + p))
            failed=$((failed + f))
        else
            echo "FAIL  $sequence: ended without its count"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
