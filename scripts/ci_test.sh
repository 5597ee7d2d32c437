#!/usr/bin/env bash
# ============================================================================
# ci_test.sh : the test suite that every landing runs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# A sign-off run fails on FAIL or ERROR; OPEN and PARTIAL stand for items
# that the pending list holds or that the run left out on purpose.
signoff_step() {
    local config=$1
    local folder=$2
    shift 2
    signoff run "$config" --out "$folder" -j 6 "$@" || return 1
}

# ----------------------------------------------------------------------------
# Function: bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------
step function signoff_step signoff/dfi_gearbox.toml "$out/function" \
    --only lock,design,bench,coverage,mutants

# The bench's register map data follows the interface specification's tables
step regmap_data python3 scripts/gen_regmap.py --check

# Directed tests of the update, clear and FREQ handshakes under resets and
# switches, and of the mutants that the locked bench leaves alive
step handshakes bash scripts/test_handshakes.sh
step directed   bash scripts/test_directed.sh --mutants

# Every sign-off configuration reads: the partition's of release 1.0, its
# ECO and the DDR5-8800 grade, the top's at both grades and
# the top's IR analyses with the SRAM clock gates held open
validate_configs() {
    local config
    for config in signoff/dfi_subchannel.toml signoff/dfi_subchannel_eco.toml \
                  signoff/dfi_subchannel_8800.toml signoff/dfi_gearbox.toml \
                  signoff/dfi_gearbox_8800.toml signoff/dfi_gearbox_sram_clocks_on.toml \
                  signoff/dfi_gearbox_sram_clocks_on_8800.toml; do
        signoff validate "$config" || return 1
    done
}
step configs validate_configs

# The speed-grade setting and the grade's generated design descriptions, on
# the committed files and on faulty copies
step grade bash scripts/test_grade.sh

# The bench at the DDR5-8800 grade's 909 ps, where its clock check measures
# every clock's period
step function_8800 signoff_step signoff/dfi_gearbox_8800.toml "$out/function_8800" \
    --only design,bench

# ----------------------------------------------------------------------------
# Partition through global placement, and its equivalence with the RTL
# ----------------------------------------------------------------------------
step partition_flow  make ci-flow DESIGN=dfi_subchannel
# Synthesis stops on a mode file that cannot read its common files
step synth_constraints bash scripts/test_synth_constraints.sh
step partition_equiv make ci-equiv DESIGN=dfi_subchannel

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------
step partition_early signoff_step signoff/dfi_subchannel.toml "$out/early_partition" \
    --early build/dfi_subchannel/3_1_place_gp.def
# The top is synthesized against the partition's abstract, which CI takes
# from the placed partition rather than the routed ECO partition; both have
# the same pins and outline.
step partition_abstract make abstract DESIGN=dfi_subchannel ABSTRACT_SOURCE=3_place
step top_synthesis   make synth-top PARTITION_DIR=build/dfi_subchannel
step top_early       signoff_step signoff/dfi_gearbox.toml "$out/early_top" \
    --early build/dfi_gearbox/1_synth.v -D partition=build/dfi_subchannel
# The top's constraints at the DDR5-8800 grade
step top_early_8800  signoff_step signoff/dfi_gearbox_8800.toml "$out/early_top_8800" \
    --early build/dfi_gearbox/1_synth.v -D partition=build/dfi_subchannel

# ----------------------------------------------------------------------------
# Floorplan and scan targets, and the check's own bad-input test
# ----------------------------------------------------------------------------
step floorplan_check  make check-floorplan DESIGN=dfi_subchannel
step floorplan_fault  bash scripts/test_check_floorplan.sh
# The top's floorplan with the partition's abstract, and with a copy that has
# a pin moved onto a PHY band supply stub, which must stop it
step band_stub_check  bash scripts/test_band_stubs.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
