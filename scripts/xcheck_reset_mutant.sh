#!/usr/bin/env bash
# ============================================================================
# xcheck_reset_mutant.sh : the reset check must fail on a lost reset
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/simchk/xcheck_mutant

# ----------------------------------------------------------------------------
# Copy of the RTL without one reset
# ----------------------------------------------------------------------------
# The credit return pointer of the write FIFO feeds back on itself, so
# without its reset it stays X and dfi<c>_wrdata_credit with it.
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i '/^ *returned_ptr *<= *'"'"'0;$/d' "$work/rtl/write_fifo.sv"
if diff -q rtl/write_fifo.sv "$work/rtl/write_fifo.sv" > /dev/null; then
  echo "FAIL patch: the reset of returned_ptr was not found in rtl/write_fifo.sv"
  echo "0 passed, 1 failed"
  exit 1
fi
diff rtl/write_fifo.sv "$work/rtl/write_fifo.sv" | sed 's/^/  patch: /'

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
SIMCHK_DIR=$work scripts/xcheck_reset.sh --rtl "$work/rtl" > "$work/check.log" 2>&1
status=$?
sed 's/^/  check: /' "$work/check.log"

if [ $status != 0 ] && grep -q 'wrdata_credit is X' "$work/check.log"; then
  echo "PASS the check failed on the lost reset, as it must"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL the check did not report the lost reset (exit $status)"
echo "0 passed, 1 failed"
exit 1
