#!/usr/bin/env bash
# ============================================================================
# test_directed.sh : directed four-state tests, on RTL and mutated copies
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${DIRECTED_DIR:-build/directed}
harness=tests/directed/gearbox_harness.sv

rtl=rtl
mutants=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)     rtl=$2; shift 2 ;;
    --mutants) mutants=1; shift ;;
    *)
      echo "usage: $0 [--rtl DIR] [--mutants]" >&2
      exit 2 ;;
  esac
done

# ----------------------------------------------------------------------------
# One run of every test
# ----------------------------------------------------------------------------
# Prints PASS or FAIL per test and a count, and returns the failure count
run_tests() {
  local source=$1 dir=$2 label=$3
  local passed=0 failed=0
  for bench in tests/directed/*_tb.sv; do
    name=$(basename "$bench" .sv)
    test_dir=$dir/$name
    mkdir -p "$test_dir"
    start=$SECONDS
    if ! python3 scripts/sim_files.py --out "$test_dir/files.f" --rtl "$source" \
         --bench "$harness" "$bench" --incdir tests/common; then
      echo "FAIL $label $name: file list"
      failed=$((failed + 1))
      continue
    fi
    tools/sim.sh fourstate --dir "$test_dir" --top "$name" --files "$test_dir/files.f" \
      > "$test_dir/run.log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    grep -E '^(ERROR [0-9]|BENCH)' "$test_dir/run.log" | head -6 | sed "s/^/  $label $name: /"
    if [ $status = 0 ] && grep -q '^BENCH PASS' "$test_dir/run.log" \
       && ! grep -q '^BENCH FAIL' "$test_dir/run.log"; then
      echo "PASS $label $name (${seconds} s)"
      passed=$((passed + 1))
    else
      echo "FAIL $label $name (exit $status, ${seconds} s, log $test_dir/run.log)"
      failed=$((failed + 1))
    fi
  done
  echo "$label: $passed passed, $failed failed"
  return $failed
}

# A mutated copy at DIR/rtl is named after DIR
if [ $mutants = 0 ]; then
  label=$(basename "$rtl")
  if [ "$label" = rtl ] && [ "$(cd "$rtl" && pwd)" != "$root/rtl" ]; then
    label=$(basename "$(dirname "$rtl")")
  fi
  run_tests "$rtl" "$work/$label" "$label"
  exit $?
fi

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each patch is applied to a fresh copy of the RTL, and at least one test
# must fail on it. A patch marked "Equivalent:" in its preamble changes no
# documented behaviour, so the tests must still pass on it.
run_tests "$rtl" "$work/clean" clean
clean_failed=$?

caught=0
missed=0
for patch_file in tests/directed/mutants/*.patch; do
  mutant=$(basename "$patch_file" .patch)
  copy=$work/mutants/$mutant
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"
  if ! patch -p1 -s -d "$copy" < "$patch_file"; then
    echo "MISSED $mutant: patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  run_tests "$copy/rtl" "$copy/run" "$mutant" > "$copy/tests.log"
  failures=$?
  sed 's/^/  /' "$copy/tests.log" | grep -E '^  (PASS|FAIL)'
  if grep -q '^Equivalent:' "$patch_file"; then
    if [ $failures = 0 ]; then
      echo "EQUIVALENT $mutant: every test passes, as expected"
      caught=$((caught + 1))
    else
      echo "MISSED $mutant: marked equivalent, but $failures tests fail"
      missed=$((missed + 1))
    fi
  elif [ $failures -gt 0 ]; then
    echo "CAUGHT $mutant: $failures tests fail"
    caught=$((caught + 1))
  else
    echo "MISSED $mutant: every test passes"
    missed=$((missed + 1))
  fi
done

echo "clean RTL: $clean_failed failed; mutants: $caught as expected, $missed missed"
[ $clean_failed = 0 ] && [ $missed = 0 ]
