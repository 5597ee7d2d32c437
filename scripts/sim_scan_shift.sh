#!/usr/bin/env bash
# ============================================================================
# sim_scan_shift.sh : shift test of every scan chain of a netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# = 2 ]; then
  top_netlist=$1
  partition_netlist=$2
elif [ $# = 0 ]; then
  top_netlist=build/dfi_gearbox/3_place.v
  partition_netlist=build/dfi_subchannel/3_place.v
else
  echo "usage: $0 [TOP_NETLIST PARTITION_NETLIST]" >&2
  exit 2
fi
for netlist in "$top_netlist" "$partition_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "no netlist $netlist: the chains are stitched after global placement"
    echo "0 passed, 36 failed"
    exit 1
  fi
done

name=$(basename "$top_netlist" .v)
partition_name=$(basename "$partition_netlist" .v)
[ "$partition_name" = "$name" ] || name=${name}_$partition_name
dir=${SIMCHK_DIR:-build/simchk}/scan/$name
mkdir -p "$dir"
start=$SECONDS

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
rm -f "$dir/chains.txt" "$dir/chains_report.txt"
python3 scripts/sim_scan_chains.py --top "$top_netlist" --partition "$partition_netlist" \
  --out "$dir/chains.txt" --report "$dir/chains_report.txt"
trace_status=$?
if [ ! -s "$dir/chains.txt" ]; then
  echo "the chains could not be traced"
  echo "0 passed, 36 failed"
  exit 1
fi
sed 's/^/  /' "$dir/chains_report.txt"
if [ $trace_status = 2 ]; then
  echo "no scan chain found"
  echo "0 passed, 36 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
python3 scripts/sim_files.py --out "$dir/files.f" --netlist "$top_netlist" "$partition_netlist" \
  --bench tests/scan_shift/scan_shift_tb.sv || { echo "0 passed, 36 failed"; exit 1; }
tools/sim.sh fourstate --dir "$dir" --top scan_shift_tb --files "$dir/files.f" --gates \
  +chains="$dir/chains.txt" > "$dir/run.log" 2>&1
status=$?

grep -E '^(INFO|ERROR|PASS|FAIL|BENCH)' "$dir/run.log" | head -80
passed=$(grep -c '^PASS chain' "$dir/run.log")
failed=$((36 - passed))
echo "run time $((SECONDS - start)) s, log $dir/run.log"
echo "$passed passed, $failed failed"
[ $status = 0 ] && [ $trace_status = 0 ] && [ $failed = 0 ] && grep -q '^BENCH PASS' "$dir/run.log"
