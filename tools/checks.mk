# ---------------------------------------------------------------------------
# checks.mk : simulator rules of the own design checks
# ---------------------------------------------------------------------------
# The scripts take the simulator command from CHECK_SIMULATOR and fill in the
# file list and the harness top.
CHECK_SIMULATOR := poppy sim -f {files} --top {top} --seed 1 --timescale 1ns/1ps -nospecify
export CHECK_SIMULATOR

.PHONY: reset-xcheck
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py

.PHONY: latency-check latency-check-late
latency-check:
	$(PYTHON) scripts/latency_check.py

# The latency check seen to fail on a copy with one late lane slice
latency-check-late:
	sh tests/checks/late_slice_run.sh

# The latest stitched stage of the partition, unless SCAN_DEF names a DEF
.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DEF)

# The top's final DEF with the partition's final DEF in its four instances,
# unless SCAN_TOP_DEF and SCAN_PARTITION_DEF name others
SCAN_TOP_DEF       ?= $(BUILD)/chert_ldec/6_final.def
SCAN_PARTITION_DEF ?= $(BUILD)/ldec_partition/6_final.def

.PHONY: scan-shift-top
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level chert_ldec --partition-def $(SCAN_PARTITION_DEF) \
	  --work $(BUILD)/checks/scan_shift_chert_ldec $(SCAN_TOP_DEF)
