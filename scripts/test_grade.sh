#!/usr/bin/env bash
# ============================================================================
# test_grade.sh : the speed-grade setting and its generated descriptions,
#                 on the committed files and on faulty copies
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/grade_test
rm -rf "$work"
failures=0

result() {
  if [ "$1" = ok ]; then
    echo "PASS $2"
  else
    echo "FAIL $2: $3"
    failures=$((failures + 1))
  fi
}

# copy NAME: the grade's inputs and generated descriptions in $work/NAME
copy() {
  mkdir -p "$work/$1/constraints" "$work/$1/designs"
  cp constraints/grade.tcl "$work/$1/constraints/"
  cp design.json "$work/$1/"
  cp designs/*.json "$work/$1/designs/"
}

# expect CASE STATUS PATTERN COMMAND...: COMMAND exits with STATUS (0 or
# not 0) and prints PATTERN
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local output status=0
  output=$("$@" 2>&1) || status=$?
  if [ "$want" = 0 ] && [ $status -ne 0 ]; then
    result bad "$name" "exit $status: $(echo "$output" | tail -1)"
  elif [ "$want" != 0 ] && [ $status -eq 0 ]; then
    result bad "$name" "passed on a faulty input"
  elif ! echo "$output" | grep -q -- "$pattern"; then
    result bad "$name" "no '$pattern' in: $(echo "$output" | tail -1)"
  else
    result ok "$name"
  fi
}

# ----------------------------------------------------------------------------
# The committed descriptions equal freshly generated ones
# ----------------------------------------------------------------------------
expect committed 0 "^PASS grade/designs/dfi_gearbox_8800.json" python3 scripts/grade.py check

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
copy clean
expect copy_clean 0 "^PASS" python3 scripts/grade.py check --root "$work/clean"

copy edited
sed -i '0,/"period_ns": 0.909/s//"period_ns": 0.91/' "$work/edited/designs/dfi_gearbox_8800.json"
expect edited_description 1 "^FAIL grade/designs/dfi_gearbox_8800.json: differs" \
  python3 scripts/grade.py check --root "$work/edited"

copy missing
rm "$work/missing/designs/dfi_subchannel_8800.json"
expect missing_description 1 "^FAIL grade/designs/dfi_subchannel_8800.json: missing" \
  python3 scripts/grade.py check --root "$work/missing"

copy period
sed -i 's/^\( *8800 *\)909$/\1900/' "$work/period/constraints/grade.tcl"
expect changed_period 1 "differs" python3 scripts/grade.py check --root "$work/period"

copy no_default
sed -i '/^ *8000 *1000$/d' "$work/no_default/constraints/grade.tcl"
expect no_default_grade 1 "no default grade" python3 scripts/grade.py check --root "$work/no_default"

# ----------------------------------------------------------------------------
# The constraints' side of the setting, in the timer's Tcl
# ----------------------------------------------------------------------------
cat > "$work/period.tcl" <<'TCL'
source constraints/grade.tcl
puts "period $::period_h"
TCL
expect sdc_default 0 "^period 1000$" env -u DFI_GRADE sta -no_splash -exit "$work/period.tcl"
expect sdc_8800    0 "^period 909$"  env DFI_GRADE=8800 sta -no_splash -exit "$work/period.tcl"
cat > "$work/variable.tcl" <<'TCL'
set DFI_GRADE 8800
source constraints/grade.tcl
puts "period $::period_h"
TCL
expect sdc_variable 0 "^period 909$" env -u DFI_GRADE sta -no_splash -exit "$work/variable.tcl"
cat > "$work/unknown.tcl" <<'TCL'
if {[catch {source constraints/grade.tcl} message]} {
    puts "error $message"
    exit 1
}
puts "period $::period_h"
TCL
expect sdc_unknown 1 "unknown speed grade" env DFI_GRADE=7000 sta -no_splash -exit "$work/unknown.tcl"

echo "$failures failed"
[ $failures -eq 0 ]
