#!/usr/bin/env bash
# ============================================================================
# test_handshakes.sh : directed reset and handshake tests on the RTL
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      rtl=$2
      shift 2 ;;
    *)
      echo "usage: $0 [--rtl DIR]" >&2
      exit 2 ;;
  esac
done
if [ ! -d "$rtl" ]; then
  echo "no RTL folder $rtl" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The run folder is named after the RTL folder's path in the project, so
# two folders that both end in rtl keep their own runs
name=$(realpath -s --relative-to="$root" "$rtl" | tr / _)
work=${HANDSHAKE_DIR:-build/handshakes}/$name
harness=tests/handshakes/handshake_harness.sv
tests=(reload_reset ring_reset_transfer freq_switch_start)

passed=0
failed=0
for test in "${tests[@]}"; do
  dir=$work/$test
  bench=tests/handshakes/${test}_tb.sv
  mkdir -p "$dir"

  start=$SECONDS
  if ! python3 scripts/sim_files.py --out "$dir/files.f" --rtl "$rtl" \
       --bench "$harness" "$bench" --incdir tests/common; then
    echo "FAIL $test: file list"
    failed=$((failed + 1))
    continue
  fi
  tools/sim.sh fourstate --dir "$dir" --top "${test}_tb" --files "$dir/files.f" > "$dir/run.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  grep -E '^(ERROR [0-9]|BENCH)' "$dir/run.log" | head -12 | sed "s/^/  $test: /"
  if [ $status = 0 ] && grep -q '^BENCH PASS' "$dir/run.log" && ! grep -q '^BENCH FAIL' "$dir/run.log"; then
    echo "PASS $test (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $test (exit $status, ${seconds} s, log $dir/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
