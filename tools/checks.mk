# ---------------------------------------------------------------------------
# checks.mk : simulator rules of the own design checks
# ---------------------------------------------------------------------------
# The scripts take the simulator command from CHECK_SIMULATOR and fill in the
# file list and the harness top. Threads are pinned, since runs repeat
# exactly only at a fixed count.
CHECK_SIMULATOR := poppy sim -f {files} --top {top} --seed 1 --timescale 1ns/1ps -nospecify \
                   --threads 2 --build-threads 2
export CHECK_SIMULATOR

# The 80-lane product's checks read its own design description and levels
# and work in folders of their own.
ifeq ($(LANES),80)
  reset_args   = --design designs/$(TOP).json --work $(BUILD)/checks/reset_xcheck_l80
  latency_args = --design designs/$(TOP).json --work $(BUILD)/checks/latency_l80
  scan_args    = --level $(PARTITION)
endif

.PHONY: reset-xcheck
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py$(if $(reset_args), $(reset_args))

.PHONY: latency-check latency-check-l80 latency-check-late
latency-check:
	$(PYTHON) scripts/latency_check.py$(if $(latency_args), $(latency_args))

latency-check-l80:
	$(PYTHON) scripts/latency_check.py --design designs/chert_ldec_l80.json --work $(BUILD)/checks/latency_l80

# The latency check seen to fail on a copy with one late lane slice
latency-check-late:
	sh tests/checks/late_slice_run.sh

# The latest stitched stage of the partition, unless SCAN_DEF names a DEF
.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DEF)$(if $(scan_args), $(scan_args))

# The top's final DEF with the partition's final DEF in its four instances,
# unless SCAN_TOP_DEF and SCAN_PARTITION_DEF name others
SCAN_TOP_DEF       ?= $(BUILD)/$(TOP)/6_final.def
SCAN_PARTITION_DEF ?= $(BUILD)/$(PARTITION)/6_final.def

.PHONY: scan-shift-top
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level $(TOP) --partition-def $(SCAN_PARTITION_DEF) \
	  --work $(BUILD)/checks/scan_shift_$(TOP) $(SCAN_TOP_DEF)
