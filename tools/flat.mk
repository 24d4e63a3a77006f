# ---------------------------------------------------------------------------
# flat.mk : flat timing of both levels in laypnr
# ---------------------------------------------------------------------------
# laypnr links the two final netlists from Liberty alone and reads each
# level's SPEF, the partition's once for each instance. It takes about half
# a minute a corner, against several in sta. FLAT_TOP_DIR and
# FLAT_BLOCK_DIR may name another build's folders.
FLAT_TOP_DIR   ?= $(BUILD)/chert_ldec
FLAT_BLOCK_DIR ?= $(BUILD)/ldec_partition
FLAT_OUT       ?= $(FLAT_TOP_DIR)/flat_timing

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BLOCK_DIR=$(FLAT_BLOCK_DIR) FLAT_CORNER=$$corner \
	  FLAT_REPORT=$(FLAT_OUT)/$$corner.rpt \
	  laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(FLAT_OUT)/$$corner.log \
	    scripts/flat_timing.tcl > /dev/null 2>&1 || failed=1; \
	  grep -E "^(flat timing|Found|setup|hold|[0-9]+ loaded)" $(FLAT_OUT)/$$corner.rpt 2>/dev/null; \
	  grep -E "^(PASS|FAIL|Error)" $(FLAT_OUT)/$$corner.log || echo "FAIL: no result at $$corner"; \
	done; \
	test $$failed -eq 0
