#!/usr/bin/env bash
# ============================================================================
# xcheck_reset.sh : four-state reset check on RTL and netlists
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${SIMCHK_DIR:-build/simchk}/xcheck
bench=tests/reset_xcheck/reset_xcheck_tb.sv

# ----------------------------------------------------------------------------
# Designs to check
# ----------------------------------------------------------------------------
# With no argument the RTL is checked, and the synthesized netlists of both
# levels when they exist.
names=()
sources=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      names+=(rtl)
      sources+=("--rtl $2")
      shift 2 ;;
    --netlist)
      top_name=$(basename "$2" .v)
      partition_name=$(basename "$3" .v)
      names+=("gates_$top_name$([ "$partition_name" = "$top_name" ] || echo "_$partition_name")")
      sources+=("--netlist $2 $3")
      shift 3 ;;
    *)
      echo "usage: $0 [--rtl DIR] [--netlist TOP.v PARTITION.v] ..." >&2
      exit 2 ;;
  esac
done
if [ ${#names[@]} = 0 ]; then
  names+=(rtl)
  sources+=("--rtl rtl")
  if [ -f build/dfi_gearbox/1_synth.v ] && [ -f build/dfi_subchannel/1_synth.v ]; then
    names+=(gates_1_synth)
    sources+=("--netlist build/dfi_gearbox/1_synth.v build/dfi_subchannel/1_synth.v")
  else
    echo "no synthesized netlists of both levels: RTL only"
  fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  dir=$work/$name
  mkdir -p "$dir"
  gates=""
  case ${sources[$index]} in
    --netlist*) gates=--gates ;;
  esac

  start=$SECONDS
  # shellcheck disable=SC2086
  if ! python3 scripts/sim_files.py --out "$dir/files.f" ${sources[$index]} --bench "$bench" \
       --incdir tests/common; then
    echo "FAIL $name: file list"
    failed=$((failed + 1))
    continue
  fi
  tools/sim.sh fourstate --dir "$dir" --top reset_xcheck_tb --files "$dir/files.f" $gates \
    > "$dir/run.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  grep -E '^(ERROR|INFO sub|BENCH)' "$dir/run.log" | head -12 | sed "s/^/  $name: /"
  if [ $status = 0 ] && grep -q '^BENCH PASS' "$dir/run.log" && ! grep -q '^BENCH FAIL' "$dir/run.log"; then
    echo "PASS $name (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, ${seconds} s, log $dir/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
