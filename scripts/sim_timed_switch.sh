#!/usr/bin/env bash
# ============================================================================
# sim_timed_switch.sh : HIGH-LOW-HIGH switch on routed netlists with SDF
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

corner=ss
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=$2; shift 2 ;;
    --seed)   seed=$2;   shift 2 ;;
    *)
      echo "usage: $0 [--corner ss|ff] [--seed N]" >&2
      exit 2 ;;
  esac
done
case $corner in
  ss) kit_corner=WC ;;
  ff) kit_corner=BC ;;
  *)  echo "FAIL unknown corner $corner"; exit 1 ;;
esac

# The levels and the SPEFs are those of the flat timing runs, which take
# the same FLAT_* settings.
top_dir=${FLAT_TOP_DIR:-build/dfi_gearbox}
part_dir=${FLAT_PART_DIR:-build/dfi_subchannel}
top_netlist=$top_dir/final.v
part_netlist=$part_dir/final.v
top_spef=${FLAT_BUILD:-build/flat}/dfi_gearbox.spef
part_spef=${FLAT_BUILD:-build/flat}/dfi_subchannel.spef
platform=$FLOW_HOME/platforms/asap7
work=${SIMCHK_DIR:-build/simchk}/timed_switch_$corner
# The speed grade (DFI_GRADE, default DDR5-8000) sets the HIGH period of the
# bench's clocks, as the clock advance takes it from the mode files.
grade=${DFI_GRADE:-8000}
period_ns=$(python3 scripts/grade.py period-ns $grade) || { echo "FAIL unknown grade $grade"; exit 1; }
mkdir -p $work
start=$SECONDS

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flat timing script extracts both levels from their routed DEFs and
# keeps the SPEFs while they are newer. With no corner it only extracts.
stale=0
for pair in "$top_spef $top_dir/final.def" "$part_spef $part_dir/final.def"; do
  set -- $pair
  [ -f "$1" ] && [ "$1" -nt "$2" ] || stale=1
done
if [ $stale = 1 ]; then
  CORNERS=" " scripts/flat_timing.sh high > $work/extract.log 2>&1
fi
for pair in "$top_spef $top_dir/final.def" "$part_spef $part_dir/final.def"; do
  set -- $pair
  [ -f "$1" ] && [ "$1" -nt "$2" ] || fail "no SPEF newer than $2 (see $work/extract.log)"
done

# ----------------------------------------------------------------------------
# SDF of each level
# ----------------------------------------------------------------------------

printf 'include %s/config.mk\nprint:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$platform" "$kit_corner" \
  > $work/libraries.mk
libs="$(ASAP7_USE_VT="LVT RVT SLVT" make -s -f $work/libraries.mk PLATFORM_DIR=$platform print)"
libs="$libs $platform/lib/NLDM/fakeregfile_64x64.lib"

part_sdf=$work/dfi_subchannel_$corner.sdf
top_sdf=$work/dfi_gearbox_$corner.sdf
for level in dfi_subchannel dfi_gearbox; do
  if [ $level = dfi_subchannel ]; then
    netlist=$part_netlist spef=$part_spef sdf=$part_sdf level_libs="$libs"
  else
    netlist=$top_netlist spef=$top_spef sdf=$top_sdf
    level_libs="$libs $part_dir/dfi_subchannel_$corner.lib"
  fi
  if [ -f $sdf ] && [ $sdf -nt $netlist ] && [ $sdf -nt $spef ]; then
    echo "sdf $sdf kept"
    continue
  fi
  rm -f $sdf
  SDF_LEVEL=$level SDF_NETLIST=$netlist SDF_SPEF=$spef SDF_OUT=$sdf SDF_LIBS="$level_libs" \
    sta -no_splash -threads 4 -exit scripts/write_sdf.tcl > $work/sdf_$level.log 2>&1
  grep -E '^(PASS|FAIL) sdf/' $work/sdf_$level.log || echo "FAIL sdf/$level (see $work/sdf_$level.log)"
  grep -q "^PASS sdf/$level " $work/sdf_$level.log || { rm -f $sdf; fail "sdf/$level"; }
done

# ----------------------------------------------------------------------------
# Clock advance
# ----------------------------------------------------------------------------

advance=$work/clock_advance.txt
ADVANCE_TOP_NETLIST=$top_netlist ADVANCE_TOP_SPEF=$top_spef \
ADVANCE_PART_NETLIST=$part_netlist ADVANCE_PART_SPEF=$part_spef \
ADVANCE_LIBS="$libs" ADVANCE_OUT=$advance \
  sta -no_splash -threads 4 -exit scripts/clock_advance.tcl > $work/advance.log 2>&1
cat $advance 2>/dev/null
grep -q '^PASS advance ' $work/advance.log || fail "clock advance (see $work/advance.log)"

value() {
  awk -v clock=$1 '$1 == clock { print $6 }' $advance
}
advance_dfi="$(value dfi_clk_h),$(value dfi_clk_l)"
advance_phy="$(for clock in h0 h1 h2 h3 l0 l1 l2 l3; do value phy_clk_$clock; done | paste -sd,)"
advance_ring=$(value ring_clk)
window=$(awk '/^crossing window/ { print $3 }' $advance)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

run=$work/run
mkdir -p $run
python3 scripts/sim_files.py --out $run/files.f --netlist $top_netlist $part_netlist --timed \
  --bench tb || fail "file list"
scopes=(--sdf dfi_gearbox_tb.dut=$top_sdf)
for channel in 0 1 2 3; do
  scopes+=(--sdf dfi_gearbox_tb.dut.u_subchannel$channel=$part_sdf)
done
sim_start=$SECONDS
timeout ${SIM_TIMEOUT:-7200} tools/sim.sh fourstate --dir $run --top dfi_gearbox_tb --files $run/files.f \
  "${scopes[@]}" --timing-checks $run/timing_checks.txt --seed $seed +test=freq_round_trip +period_ns=$period_ns \
  +advance_dfi_ps=$advance_dfi +advance_phy_ps=$advance_phy +advance_ring_ps=$advance_ring \
  +crossing_window_ps=$window \
  > $run/run.log 2>&1
status=$?
sim_seconds=$((SECONDS - sim_start))
grep -E '^(ERROR|BENCH|sdf |timing checks)' $run/run.log | head -40

# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------

# Violations up to 10 ns after the resets are released belong to the start
# from X and to the asynchronous releases. Later ones are allowed only at
# synchronizer flops, whose data come from another clock.
checks=$run/timing_checks.txt
released=$(sed -n 's/^INFO \([0-9]*\) ps: resets released$/\1/p' $run/run.log | head -1)
check_line="no timing-check list or no reset release in the log"
check_failures=1
if [ -f $checks ] && [ -n "$released" ]; then
  check_line=$(awk -v after=$((released + 10000)) '
    $1 <= after { early++; next }
    $2 ~ /(_sync|\.u_sync_[a-z_]+|\.u_rst_[a-z_0-9]+)\./ {
      late++
      if (match($2, /u_subchannel[0-9]/)) where[substr($2, RSTART + 12, 1)]++
      else where["top"]++
      next
    }
    { elsewhere++ }
    END {
      split("0 1 2 3 top", names, " ")
      for (i = 1; i <= 5; i++)
        if (names[i] in where)
          list = list (list == "" ? "" : ", ") (i < 5 ? "u_subchannel" : "") names[i] " " where[names[i]]
      printf "%d up to 10 ns after the resets, %d later at synchronizers (%s), %d elsewhere\n",
        early, late, list == "" ? "none" : list, elsewhere
    }' $checks)
  check_failures=$(echo "$check_line" | awk '{ print $(NF - 1) }')
fi

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# One row per subchannel. A subchannel without its row fails, as does a
# switch over 20 ns or a beat or credit that did not come back.
table=$work/round_trip.txt
passed=0
failed=0
{
  echo "run directory  $(cd $work && pwd)"
  echo "commit         $(git describe --always --dirty --abbrev=7)"
  echo "date           $(date '+%F %T')"
  echo "grade          DDR5-$grade, bench HIGH period $period_ns ns"
  echo "netlists       $top_netlist $(date -r $top_netlist '+%F %T'), $part_netlist $(date -r $part_netlist '+%F %T')"
  echo "sdf            $top_sdf, $part_sdf ($corner, maximum delays)"
  echo "advance ps     DFI $advance_dfi, PHY $advance_phy, ring $advance_ring"
  echo "crossing       window $window ps"
  echo "simulation     exit $status, $sim_seconds s, log $run/run.log"
  echo
  printf '  %-4s %14s %14s %12s %12s %12s %12s  %s\n' sub "HIGH-LOW ns" "LOW-HIGH ns" \
    "beats sent" "beats recv" "credits out" "credits in" status
  for channel in 0 1 2 3; do
    line=$(grep "^ROUND_TRIP sub $channel " $run/run.log | tail -1)
    if [ -z "$line" ]; then
      printf '  %-4s %14s %14s %12s %12s %12s %12s  %s\n' $channel - - - - - - "FAIL (no row)"
      failed=$((failed + 1))
      continue
    fi
    set -- $line
    down=$5 up=$7 sent=$9 received=${11} used=${13} returned=${15}
    verdict=PASS
    if [ "$down" -lt 0 ] || [ "$down" -gt 20000 ] || [ "$up" -lt 0 ] || [ "$up" -gt 20000 ] \
       || [ "$sent" -eq 0 ] || [ "$sent" -ne "$received" ] || [ "$used" -eq 0 ] \
       || [ "$used" -ne "$returned" ]; then
      verdict=FAIL
    fi
    [ $verdict = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
    printf '  %-4s %14.3f %14.3f %12d %12d %12d %12d  %s\n' $channel \
      "$(awk -v ps=$down 'BEGIN { print ps / 1000 }')" "$(awk -v ps=$up 'BEGIN { print ps / 1000 }')" \
      $sent $received $used $returned $verdict
  done
  echo
  grep '^BENCH' $run/run.log | tail -1
  echo "timing checks: $check_line"
} > $table

cat $table
echo "table $table, $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' $run/run.log; then
  failed=$((failed + 1))
  echo "FAIL simulation (exit $status, see $run/run.log)"
fi
if [ "$check_failures" != 0 ]; then
  failed=$((failed + 1))
  echo "FAIL timing checks ($check_line)"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 4 ]
