#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan.sh : floorplan check against faulty layouts
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

lef_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef"
cases=tests/cases/floorplan
work=build/fpcheck/cases

rm -rf "$work"
python3 "$cases/make_cases.py" --lef "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef" --out "$work"

cell_lefs=("$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
failures=0

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------
# run_check CASE INPUT LEVEL STAGE [LEF ...] prints the exit code of the check
# and keeps its output in INPUT.log.
run_check() {
  local case=$1 input=$2 level=$3 stage=$4
  shift 4
  local status=0
  python3 scripts/check_floorplan.py --level "$level" --stage "$stage" \
    --def "$work/$case/$input.def" --config "$work/$case/config.mk" \
    --lef "${cell_lefs[@]}" "$@" > "$work/$case/$input.log" 2>&1 || status=$?
  echo "$status"
}

result() {
  if [ "$1" = ok ]; then
    echo "PASS $2"
  else
    echo "FAIL $2: $3"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Good and faulty layouts
# ----------------------------------------------------------------------------
# A good layout must pass every check. Its faulty copy must end with exit
# code 1 and fail exactly the checks listed for it.
for case in partition top; do
  if [ "$case" = partition ]; then
    level=dfi_subchannel stage=place
    macro_lefs=()
  else
    level=dfi_gearbox stage=floorplan
    macro_lefs=("$lef_dir/fakeregfile_64x64.lef" "$work/top/dfi_subchannel.lef")
  fi

  status=$(run_check "$case" good "$level" "$stage" ${macro_lefs[@]+"${macro_lefs[@]}"})
  if [ "$status" = 0 ] && ! grep -q '^FAIL' "$work/$case/good.log"; then
    result ok "$case good layout passes"
  else
    result bad "$case good layout passes" "exit $status, see $work/$case/good.log"
  fi

  status=$(run_check "$case" bad "$level" "$stage" ${macro_lefs[@]+"${macro_lefs[@]}"})
  found=$(awk '$1 == "FAIL" {print $1, $2}' "$work/$case/bad.log" | sort)
  wanted=$(sort "$cases/expected_$case.txt")
  if [ "$status" = 1 ] && [ "$found" = "$wanted" ]; then
    result ok "$case faulty layout fails $(echo "$wanted" | awk '{print $2}' | paste -sd, -)"
  else
    result bad "$case faulty layout fails as expected" \
      "exit $status, failed [$(echo "$found" | awk '{print $2}' | paste -sd' ' -)], see $work/$case/bad.log"
  fi
done

# ----------------------------------------------------------------------------
# Inputs the check cannot read
# ----------------------------------------------------------------------------
# A DEF cut short, and a top whose SRAM has no LEF, must fail and not pass.
head -n 200 "$work/partition/good.def" > "$work/partition/cut.def"
status=$(run_check partition cut dfi_subchannel place)
if [ "$status" = 1 ] && grep -q '^FAIL read_def' "$work/partition/cut.log"; then
  result ok "DEF cut short fails"
else
  result bad "DEF cut short fails" "exit $status, see $work/partition/cut.log"
fi

cp "$work/top/good.def" "$work/top/no_sram_lef.def"
status=$(run_check top no_sram_lef dfi_gearbox floorplan "$work/top/dfi_subchannel.lef")
if [ "$status" = 1 ] && grep -q '^FAIL read_design' "$work/top/no_sram_lef.log"; then
  result ok "missing macro LEF fails"
else
  result bad "missing macro LEF fails" "exit $status, see $work/top/no_sram_lef.log"
fi

echo "$failures failed"
[ "$failures" = 0 ]
