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
sdf=()
checks=""
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --dir)   dir=$2;   shift 2 ;;
    --top)   top=$2;   shift 2 ;;
    --files) files=$2; shift 2 ;;
    --gates) gates=1;  shift ;;
    --seed)  seed=$2;  shift 2 ;;
    --sdf)   sdf+=("$2"); shift 2 ;;
    --timing-checks) checks=$2; shift 2 ;;
    *)       plusargs+=("$1"); shift ;;
  esac
done
if [ -z "$dir" ] || [ -z "$top" ] || [ -z "$files" ]; then
  echo "usage: tools/sim.sh fourstate|verilator --dir DIR --top TOP --files LIST.f" \
       "[--gates] [--sdf SCOPE=FILE ...] [--timing-checks REPORT] [--seed N] [+plusarg ...]" >&2
  exit 2
fi
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------
if [ "$simulator" = fourstate ]; then
  options=(--threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --seed "$seed")
  if [ ${#sdf[@]} -gt 0 ]; then
    # Maximum delays of each file, with wires to a partition's ports kept.
    # Timing checks only report, so a synchronizer's first flop goes on.
    for entry in "${sdf[@]}"; do
      options+=(-sdf "max:$entry")
    done
    options+=(-sdf_port_wires)
    if [ -n "$checks" ]; then
      options+=(-tchk_report "$dir/timing_checks.raw")
    fi
  elif [ $gates = 1 ]; then
    options+=(-nospecify)
  fi
  echo "$SIM_TOOL sim -f $files --top $top ${options[*]} ${plusargs[*]}" > "$dir/command.txt"
  if [ ${#sdf[@]} = 0 ]; then
    exec "$SIM_TOOL" sim -f "$files" --top "$top" "${options[@]}" "${plusargs[@]}"
  fi

  # Annotation summary, one line for each file and scope. A cell not found,
  # a wire left unresolved or a parse error fails the run.
  status=0
  "$SIM_TOOL" sim -f "$files" --top "$top" "${options[@]}" "${plusargs[@]}" \
    > "$dir/simulator.log" 2>&1 || status=$?
  grep -v '^\[sdf\]\|^\[tchk\]' "$dir/simulator.log" || true
  pattern='^\[sdf\] \(.*\) (Max, scope \(.*\)): cells \([0-9]*\)/\([0-9]*\) matched.*; IOPATH \([0-9]*\) (\([0-9]*\) applied);'
  pattern+=' INTERCONNECT/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved);.*'
  summary=$(sed -n "s|$pattern|\1 \2 \3 \4 \6 \5 \8 \7 \9|p" "$dir/simulator.log")
  if [ "$(echo "$summary" | grep -c .)" != ${#sdf[@]} ]; then
    echo "sdf: $(echo "$summary" | grep -c .) annotation summaries for ${#sdf[@]} files"
    status=1
  fi
  while read -r file scope matched cells paths all_paths wires all_wires unresolved; do
    [ -n "$file" ] || continue
    errors=$(grep -F "[sdf] $file (Max, scope $scope)" "$dir/simulator.log" | sed -n 's/.* parse errors \([0-9]*\);.*/\1/p')
    echo "sdf $file at $scope: $matched of $cells cells, $paths of $all_paths paths," \
         "$wires of $all_wires wires ($unresolved unresolved), $errors parse errors"
    if [ "$matched" != "$cells" ] || [ "$unresolved" != 0 ] || [ "$errors" != 0 ]; then
      status=1
    fi
  done <<< "$summary"

  # Violations as time in ps, instance and check, one a line
  if [ -n "$checks" ]; then
    if [ -f "$dir/timing_checks.raw" ] && grep -q '^\[tchk\] .*unit 1ps' "$dir/simulator.log"; then
      awk -F'\t' 'NR > 1 { print $1, $2, $4 }' "$dir/timing_checks.raw" > "$checks"
      echo "timing checks: $(wc -l < "$checks") violations, listed in $checks"
    else
      echo "timing checks: no report in ps"
      status=1
    fi
  fi
  exit $status
fi

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
if [ "$simulator" != verilator ]; then
  echo "sim.sh: unknown simulator $simulator" >&2
  exit 2
fi
if [ ${#sdf[@]} -gt 0 ]; then
  echo "sim.sh: Verilator takes no SDF" >&2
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
