#!/bin/sh
# ---------------------------------------------------------------------------
# missing_net_run.sh : flat timing on a SPEF short of one net
# ---------------------------------------------------------------------------
# Passes when flat timing fails because u_partition_2 lacks the parasitics
# of one loaded net, and names that net's driver.
set -eu

spef=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# SPEF copy without one loaded net
set -- $(python3 tests/checks/drop_spef_net.py "$spef" "$work/partition.spef")
net=$1
driver=$2
echo "removed net $net, driven by $driver"

# The SPEF and the timer escape names differently, so both are compared
# without their escapes.
plain=$(printf '%s' "$driver" | sed 's/\\//g')

# Flat timing with the copy in u_partition_2
status=0
make --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT="$work" \
  FLAT_SPEF_OVERRIDE="u_partition_2=$work/partition.spef" > "$work/check.out" 2>&1 || status=$?
cat "$work/check.out"

# Verdict
if [ "$status" -ne 0 ] \
   && sed 's/\\//g' "$work/func_slow.log" | grep -qxF "unannotated driver of a timed net: u_partition_2/$plain" \
   && grep -q "^1 loaded drivers without full parasitics$" "$work/func_slow.rpt" \
   && grep -q "^FAIL: flat timing, func mode, at slow: parasitics$" "$work/func_slow.log"; then
  echo "PASS: missing_net_run, flat timing failed on the missing net of u_partition_2"
  exit 0
fi
echo "FAIL: missing_net_run, flat timing did not catch the missing net"
exit 1
