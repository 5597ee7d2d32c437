#!/usr/bin/env bash
# ============================================================================
# sim_netlist.sh : main testbench run on the netlists of both levels
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top_netlist=build/dfi_gearbox/1_synth.v
partition_netlist=build/dfi_subchannel/1_synth.v
test=freq_switch
seed=1
simulators=(verilator fourstate)
while [ $# -gt 0 ]; do
  case $1 in
    --test)      test=$2; shift 2 ;;
    --seed)      seed=$2; shift 2 ;;
    --simulator) simulators=("$2"); shift 2 ;;
    -*)
      echo "usage: $0 [TOP_NETLIST PARTITION_NETLIST] [--test NAME] [--seed N]" \
           "[--simulator verilator|fourstate]" >&2
      exit 2 ;;
    *)
      top_netlist=$1
      partition_netlist=$2
      shift 2 ;;
  esac
done
for netlist in "$top_netlist" "$partition_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "no netlist $netlist"
    echo "0 passed, ${#simulators[@]} failed"
    exit 1
  fi
done

name=$(basename "$top_netlist" .v)
partition_name=$(basename "$partition_netlist" .v)
[ "$partition_name" = "$name" ] || name=${name}_$partition_name
work=${SIMCHK_DIR:-build/simchk}/netlist/$name
timeout_s=${SIM_TIMEOUT:-900}
sha256sum "$top_netlist" "$partition_netlist" | sed 's/^/netlist /'

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for simulator in "${simulators[@]}"; do
  dir=$work/${simulator}_$test
  mkdir -p "$dir"
  start=$SECONDS

  # The kit's UDP flops race in Verilator, which therefore takes behavioural ones
  flops=""
  if [ "$simulator" = verilator ]; then
    flops=--behavioural-flops
  fi
  python3 scripts/sim_files.py --out "$dir/files.f" --netlist "$top_netlist" "$partition_netlist" \
    $flops --bench tb || { failed=$((failed + 1)); continue; }
  timeout "$timeout_s" tools/sim.sh "$simulator" --dir "$dir" --top dfi_gearbox_tb \
    --files "$dir/files.f" --gates --seed "$seed" +test="$test" > "$dir/run.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  grep -E '^(ERROR|FIGURE|BENCH|%Error)|request .* took' "$dir/run.log" | head -40 | sed "s/^/  $simulator: /"
  if [ $status = 124 ]; then
    echo "  $simulator: stopped after ${timeout_s} s"
  fi
  if [ $status = 0 ] && [ "$(grep -E '^BENCH' "$dir/run.log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q '^BENCH FAIL' "$dir/run.log"; then
    echo "PASS $simulator +test=$test (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $simulator +test=$test (exit $status, ${seconds} s, log $dir/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
