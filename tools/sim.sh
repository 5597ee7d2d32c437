#!/usr/bin/env bash
# ============================================================================
# sim.sh : build and run a testbench in Poppy or Verilator
# ============================================================================

set -euo pipefail

SIM_TOOL=${SIM_TOOL:-poppy}
SIM_THREADS=${SIM_THREADS:-4}

simulator=${1:-}
[ $# -gt 0 ] && shift
dir=""
top=""
files=""
gates=0
seed=1
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --dir)   dir=$2;   shift 2 ;;
    --top)   top=$2;   shift 2 ;;
    --files) files=$2; shift 2 ;;
    --gates) gates=1;  shift ;;
    --seed)  seed=$2;  shift 2 ;;
    *)       plusargs+=("$1"); shift ;;
  esac
done
if [ -z "$dir" ] || [ -z "$top" ] || [ -z "$files" ]; then
  echo "usage: tools/sim.sh fourstate|verilator --dir DIR --top TOP --files LIST.f" \
       "[--gates] [--seed N] [+plusarg ...]" >&2
  exit 2
fi
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------
if [ "$simulator" = fourstate ]; then
  options=(--threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --seed "$seed")
  if [ $gates = 1 ]; then
    options+=(-nospecify)
  fi
  echo "$SIM_TOOL sim -f $files --top $top ${options[*]} ${plusargs[*]}" > "$dir/command.txt"
  exec "$SIM_TOOL" sim -f "$files" --top "$top" "${options[@]}" "${plusargs[@]}"
fi

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
if [ "$simulator" != verilator ]; then
  echo "sim.sh: unknown simulator $simulator" >&2
  exit 2
fi

options=(--binary --timing -j "$SIM_THREADS" --build-jobs "$SIM_THREADS"
         -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$dir/obj")
run_options=()
if [ $gates = 1 ]; then
  # Netlists compile at -O0, because the C++ of both levels took 410 s at
  # the default -Os against 140 s at -O0.
  options+=(--x-initial unique --x-assign unique
            -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0)
  run_options+=(+verilator+rand+reset+2 +verilator+seed+"$seed")
fi

# A build is kept while its sources and options are unchanged
stamp=$( { verilator --version; echo "${options[*]}"
           sed -e 's/^-v //' "$files" | xargs sha256sum; } | sha256sum | cut -d' ' -f1)
binary="$dir/obj/V$top"
if [ ! -x "$binary" ] || [ "$(cat "$dir/build.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$dir/obj" "$dir/build.stamp"
  if ! verilator "${options[@]}" -f "$files" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "sim.sh: Verilator build failed, see $dir/build.log" >&2
    exit 1
  fi
  echo "$stamp" > "$dir/build.stamp"
fi

echo "$binary ${run_options[*]} ${plusargs[*]}" > "$dir/command.txt"
exec "$binary" "${run_options[@]}" "${plusargs[@]}"
