#!/bin/sh
# ---------------------------------------------------------------------------
# shifted_delay_run.sh : the hand-off SDC comparison on a shifted input delay
# ---------------------------------------------------------------------------
# Passes when the comparison of port group slacks with sign-off fails on a
# copy of the top's functional hand-off SDC whose ingest input delay is
# 50 ps longer, on the ingest group's setup alone.
set -eu

handoff=$1
signoff=$2
work=$3
rm -rf "$work"
mkdir -p "$work/chert_ldec"
for file in chert_ldec.v chert_ldec.spef; do
  ln -s "$(realpath "$handoff/chert_ldec/$file")" "$work/chert_ldec/$file"
done

# One input delay 50 ps longer
sed -e '/^set_input_delay .* -max 375 \[get_ports {ingest_valid ingest_data\* ingest_last}\]$/s/-max 375 /-max 425 /' \
  "$handoff/chert_ldec/chert_ldec.func.sdc" > "$work/chert_ldec/chert_ldec.func.sdc"
changed=$(diff "$handoff/chert_ldec/chert_ldec.func.sdc" "$work/chert_ldec/chert_ldec.func.sdc" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL: shifted_delay_run, $changed lines changed in the copy, not 1"
  exit 1
fi
diff "$handoff/chert_ldec/chert_ldec.func.sdc" "$work/chert_ldec/chert_ldec.func.sdc" || true

# Read-back and comparison of the copy
READBACK_LEVEL=chert_ldec READBACK_MODE=func READBACK_DIR="$work/chert_ldec" READBACK_LOG="$work/timing.log" \
READBACK_ROWS="$work/paths.tsv" READBACK_UNCLOCKED="$work/unclocked.txt" READBACK_BLOCK_LIB="$handoff/ldec_partition/ldec_partition_slow.lib" \
  sta -no_init -no_splash -exit flow/handoff_timing.tcl > "$work/timing.log" 2>&1
grep "^readback:" "$work/timing.log"
status=0
python3 scripts/handoff_compare.py --level chert_ldec --mode func --readback "$work/paths.tsv" \
  --signoff "$signoff/chert_ldec/timing/func/SS/sta.tsv" --unclocked "$work/unclocked.txt" --table "$work/groups.txt" > "$work/compare.out" || status=$?
cat "$work/compare.out"

# Verdict: the comparison fails, on the ingest group's setup alone, by 50 ps
line=$(grep "^readback: chert_ldec slack func FAIL" "$work/compare.out" || true)
if [ "$status" -ne 0 ] && echo "$line" | grep -q -E "sign-off beyond 1 ps: ingest setup -(49\.[5-9][0-9]|50\.[0-4][0-9]) ps$"; then
  echo "PASS: shifted_delay_run, the comparison failed on the ingest setup by 50 ps"
  exit 0
fi
echo "FAIL: shifted_delay_run, the comparison did not fail on the shifted ingest delay alone"
exit 1
