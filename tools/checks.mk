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

.PHONY: latency-check
latency-check:
	$(PYTHON) scripts/latency_check.py

# The latest stitched stage of the partition, unless SCAN_DEF names a DEF
.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DEF)
