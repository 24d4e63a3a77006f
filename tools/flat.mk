# ---------------------------------------------------------------------------
# flat.mk : flat timing of both levels in laypnr
# ---------------------------------------------------------------------------
# laypnr links the two final netlists from Liberty alone and reads each
# level's SPEF, the partition's once for each instance. It takes about half
# a minute a corner, against several in sta. FLAT_TOP_DIR and
# FLAT_BLOCK_DIR may name another build's folders.
FLAT_TOP_DIR   ?= $(BUILD)/$(TOP)
FLAT_BLOCK_DIR ?= $(BUILD)/$(PARTITION)
FLAT_OUT       ?= $(FLAT_TOP_DIR)/flat_timing
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= slow fast
FLAT_SPEF_OVERRIDE ?=
FLAT_SDC_DIR   ?= $(BUILD)/$(HANDOFF_NAME)/$(TOP)

# The script links the 160-lane top unless FLAT_TOP names another.
ifeq ($(LANES),80)
  flat_env = FLAT_TOP=$(TOP) 
endif

.PHONY: flat-timing flat-timing-missing-net
flat-timing:
	mkdir -p $(FLAT_OUT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(flat_env)FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BLOCK_DIR=$(FLAT_BLOCK_DIR) FLAT_CORNER=$$corner \
	    FLAT_MODE=$$mode FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.rpt \
	    FLAT_SPEF_OVERRIDE="$(FLAT_SPEF_OVERRIDE)" \
	    laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(FLAT_OUT)/$${mode}_$$corner.log \
	      scripts/flat_timing.tcl > /dev/null 2>&1 || failed=1; \
	    grep -E "^(flat timing|Found|unannotated|clock gates|setup|hold|[0-9]+ loaded)" $(FLAT_OUT)/$${mode}_$$corner.rpt 2>/dev/null; \
	    grep -E "^(unannotated driver of a timed net)" $(FLAT_OUT)/$${mode}_$$corner.log | head -5; \
	    grep -E "^(PASS|FAIL|Error)" $(FLAT_OUT)/$${mode}_$$corner.log || { failed=1; echo "FAIL: no result, $$mode mode, at $$corner"; }; \
	  done; \
	done; \
	test $$failed -eq 0

# Seen to fail: u_partition_2 reads a copy of the partition's SPEF with one
# loaded net taken out
flat-timing-missing-net:
	sh tests/checks/missing_net_run.sh $(FLAT_BLOCK_DIR)/6_final.spef $(BUILD)/checks/missing_net
