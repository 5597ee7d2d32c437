#!/usr/bin/env bash
# ============================================================================
# test_synth_constraints.sh : synthesis stops on constraints that it cannot
#                             read in full
# ============================================================================
# The partition's HIGH mode file, copied alone into a scratch folder, cannot
# read the speed grade's settings or the common files beside it. Synthesis
# with it must stop with the make rule's message rather than go on with
# part of the constraints.

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/synth_constraints_test
rm -rf "$work"
mkdir -p "$work/constraints"
cp constraints/dfi_subchannel/high.sdc "$work/constraints/high.sdc"

status=0
make synth DESIGN=dfi_subchannel BUILD_DIR="$work/build" SDC_FILE="$work/constraints/high.sdc" \
  > "$work/make.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
  echo "FAIL synth_constraints: synthesis passed with a mode file that cannot read its common files"
  exit 1
fi
if ! grep -q "constraints not read in full" "$work/make.log"; then
  echo "FAIL synth_constraints: synthesis failed (exit $status) without the rule's message, see $work/make.log"
  exit 1
fi
echo "PASS synth_constraints: synthesis stopped on the unreadable files ($(grep -c 'SDC-002' "$work/build/dfi_subchannel/logs/1_synth.log") SDC-002 warnings)"
