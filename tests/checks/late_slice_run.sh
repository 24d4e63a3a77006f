#!/bin/sh
# ---------------------------------------------------------------------------
# late_slice_run.sh : latency check on one late lane slice
# ---------------------------------------------------------------------------
# Passes when the latency check fails the copy with u_partition_3 at 8
# cycles and a spread of 1. CHECK_SIMULATOR comes from make.
set -eu

work=${1:-build/checks/late_slice}
rm -rf "$work"
mkdir -p "$work/rtl"

# Patched copy of the destination select
cp rtl/destination_select.sv "$work/rtl/"
(cd "$work" && patch -s -p1 < "$OLDPWD/tests/checks/one_late_slice.patch")

# Latency check on the copy
status=0
python3 scripts/latency_check.py --work "$work" \
  --swap "rtl/destination_select.sv=$work/rtl/destination_select.sv" > "$work/check.out" 2>&1 || status=$?
cat "$work/check.out"
grep -E "^(FIGURE column_latency|column latency|BENCH)" "$work/run.log" || true

# Verdict
if [ "$status" -ne 0 ] \
   && grep -q "^FIGURE column_latency_spread 1$" "$work/run.log" \
   && grep -q "^FIGURE column_latency_p3 8$" "$work/run.log" \
   && grep -q "^FAIL: spread of 1 cycles" "$work/check.out"; then
  echo "PASS: late_slice_run, the latency check failed the late slice with a spread of 1"
  exit 0
fi
echo "FAIL: late_slice_run, the latency check did not catch the late slice"
exit 1
