#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing runs over modes and corners
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLAT_BUILD:-build/flat}
top_dir=${FLAT_TOP_DIR:-build/dfi_gearbox}
part_dir=${FLAT_PART_DIR:-build/dfi_subchannel}
platform=$FLOW_HOME/platforms/asap7
corners=${CORNERS:-ss ff}
modes=${*:-high low scan capture}
mkdir -p $build

# ----------------------------------------------------------------------------
# Libraries, as the platform names them
# ----------------------------------------------------------------------------

# The make file is one per process, since runs of other corners may go side
# by side and would read each other's list.
library_list() {
    local kit_corner=$1
    local list_file=$build/libraries_$$.mk
    printf 'include %s/config.mk\nprint:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$platform" "$kit_corner" \
        > $list_file
    ASAP7_USE_VT="LVT RVT SLVT" make -s -f $list_file PLATFORM_DIR=$platform print
    rm -f $list_file
    echo "$platform/lib/NLDM/fakeregfile_64x64.lib"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The routed top once it exists, otherwise its latest netlist
top_netlist=""
for candidate in final.v 5_route.v 4_cts.v 3_place.v; do
    if [ -f $top_dir/$candidate ]; then
        top_netlist=$top_dir/$candidate
        break
    fi
done
top_netlist=${FLAT_TOP_NETLIST:-${top_netlist:-$top_dir/final.v}}
part_netlist=${FLAT_PART_NETLIST:-$part_dir/final.v}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted here from the routed DEF, because the sign-off SPEF can be older
# than the layout and the databases are of a schema that openroad can't read.
extract() {
    local def=$1 spef=$2
    if [ -f "$spef" ] && [ "$spef" -nt "$def" ]; then
        return 0
    fi
    cat > $build/extract.tcl <<TCL
foreach lib {$(library_list WC | tr '\n' ' ')} { read_liberty \$lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_\${threshold}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $part_dir/dfi_subchannel.lef
read_def $def
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
TCL
    echo "extracting $def"
    local start=$SECONDS
    openroad -exit -no_splash -threads 4 $build/extract.tcl > ${spef%.spef}.extract.log 2>&1
    echo "  $spef, $((SECONDS - start)) s"
    [ -s "$spef" ]
}

part_spef=${FLAT_PART_SPEF:-$build/dfi_subchannel.spef}
if [ -z "${FLAT_PART_SPEF:-}" ]; then
    extract $part_dir/final.def $part_spef || echo "partition extraction failed"
fi

top_spef=${FLAT_TOP_SPEF:-none}
if [ -z "${FLAT_TOP_SPEF:-}" ] && [ "$top_netlist" = "$top_dir/final.v" ] && [ -f $top_dir/final.def ]; then
    top_spef=$build/dfi_gearbox.spef
    extract $top_dir/final.def $top_spef || echo "top extraction failed"
fi

# Another run may rewrite these files between sessions, so their times are logged.
for file in $top_netlist $top_spef $part_netlist $part_spef; do
    [ -f $file ] && echo "input  $file  $(date -r $file '+%F %T')" || echo "input  $file"
done

# ----------------------------------------------------------------------------
# Runs, one timer session at a time
# ----------------------------------------------------------------------------

results=$build/results_$$.txt
: > $results
for mode in $modes; do
    for corner in $corners; do
        case $corner in
            ss) kit_corner=WC ;;
            tt) kit_corner=TC ;;
            ff) kit_corner=BC ;;
            *)  echo "FAIL flat/$mode/$corner setup - hold - (unknown corner)" | tee -a $results; continue ;;
        esac
        out=$build/${FLAT_TAG:+$FLAT_TAG/}$mode/$corner
        mkdir -p $out
        start=$SECONDS
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
        FLAT_LIBS="$(library_list $kit_corner | tr '\n' ' ')" \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
        FLAT_PART_NETLIST=$part_netlist FLAT_PART_SPEF=$part_spef \
            sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > $out/session.log 2>&1
        status=$?
        for check in flat ${FLAT_ALSO:+$(echo ${FLAT_ALSO//,/ } | sed 's/gating_checks/gating/; s/clock_budget/budget/')}; do
            if ! grep -qE "^(PASS|FAIL) $check/" $out/session.log; then
                echo "FAIL $check/$mode/$corner (session ended with status $status before this check, see $out/session.log)" \
                    >> $out/session.log
            fi
        done
        sed -n '/^\(PASS\|FAIL\) flat\//,$p' $out/session.log
        grep -E '^(PASS|FAIL) ' $out/session.log >> $results
        echo "  run time $((SECONDS - start)) s, status $status"
    done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# FLAT_SUMMARY names the one check that the count holds; without it every
# check of the run counts (flat timing and FLAT_ALSO's), so that a miss of
# the gating checks, the clock budget, the segments or the boundary skew
# fails the run as a timing miss does.
if [ -n "${FLAT_SUMMARY:-}" ]; then
    passed=$(grep -c "^PASS $FLAT_SUMMARY/" $results)
    failed=$(grep -c "^FAIL $FLAT_SUMMARY/" $results)
else
    passed=$(grep -c "^PASS " $results)
    failed=$(grep -c "^FAIL " $results)
fi
echo "$passed passed, $failed failed"
rm -f $results
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
