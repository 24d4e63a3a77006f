# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of both levels
# ---------------------------------------------------------------------------
include tools/tools.mk

BUILD     := build
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON    := python3

.PHONY: all partition top check ci clean FORCE
all: partition top

# Files of a level, in the order of its design description
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stamp is rewritten only when the content of its inputs changes, and a
# stage depends on its stamp alone, so it is redone only when what it reads
# is different. The stamp names the stage before it only to order the two.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
# $(call level_stages,level,design_json,macro_libs,black_boxes)
define level_stages
$(1)_dir   := $(BUILD)/$(1)
$(1)_files  = $$(call design_files,$(2))
$(1)_flow   = flow/setup.tcl flow/$(1).tcl
$(1)_pnr    = DESIGN=$(1) BUILD_DIR=$$($(1)_dir)

$$($(1)_dir)/synth.inputs: FORCE
	$$(call stamp,$$($(1)_files) constraints/$(1).func.sdc tools/synth.tcl)

$$($(1)_dir)/1_synth.v: $$($(1)_dir)/synth.inputs
	$$(call synthesize,$(1),$$($(1)_dir)/synth,$$($(1)_files),constraints/$(1).func.sdc,$(3),$(4))
	cp $$($(1)_dir)/synth/$(1).v $$@

$$($(1)_dir)/unit_cells.txt: $$($(1)_dir)/synth.inputs
	$$(call synthesize,$(1),$$($(1)_dir)/units,$$($(1)_files),constraints/$(1).func.sdc,$(3),$(4),keep)
	$(PYTHON) scripts/unit_cells.py $$($(1)_dir)/units/$(1).v $(1) > $$@
	cat $$@

$$($(1)_dir)/floorplan.inputs: FORCE $$($(1)_dir)/1_synth.v
	$$(call stamp,$$($(1)_dir)/1_synth.v flow/floorplan.tcl flow/$(1).macros.tcl flow/$(1).pins.tcl $$($(1)_flow) constraints/$(1).func.sdc)

$$($(1)_dir)/2_1_floorplan.odb: $$($(1)_dir)/floorplan.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/floorplan.tcl,$$($(1)_dir)/2_1_floorplan.log)

$$($(1)_dir)/pdn.inputs: FORCE $$($(1)_dir)/2_1_floorplan.odb
	$$(call stamp,$$($(1)_dir)/2_1_floorplan.def flow/pdn.tcl $$($(1)_flow))

$$($(1)_dir)/2_2_pdn.odb: $$($(1)_dir)/pdn.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/pdn.tcl,$$($(1)_dir)/2_2_pdn.log)

$$($(1)_dir)/scan.inputs: FORCE $$($(1)_dir)/2_2_pdn.odb
	$$(call stamp,$$($(1)_dir)/2_2_pdn.def flow/scan_swap.tcl $$($(1)_flow))

$$($(1)_dir)/2_3_scan.odb: $$($(1)_dir)/scan.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/scan_swap.tcl,$$($(1)_dir)/2_3_scan.log)

$$($(1)_dir)/place.inputs: FORCE $$($(1)_dir)/2_3_scan.odb
	$$(call stamp,$$($(1)_dir)/2_3_scan.def flow/place.tcl flow/scan_stitch.tcl $$($(1)_flow))

$$($(1)_dir)/3_place.odb: $$($(1)_dir)/place.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/place.tcl,$$($(1)_dir)/3_place.log)
	$$($(1)_pnr) $$(call draw_layout,flow/draw.tcl)

.PHONY: $(1)-units $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-check
$(1)-synth:     $$($(1)_dir)/1_synth.v
$(1)-units:     $$($(1)_dir)/unit_cells.txt
$(1)-floorplan: $$($(1)_dir)/2_1_floorplan.odb
$(1)-pdn:       $$($(1)_dir)/2_2_pdn.odb
$(1)-scan:      $$($(1)_dir)/2_3_scan.odb
$(1)-place:     $$($(1)_dir)/3_place.odb
$(1)-check:     $$($(1)_dir)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(1) $$($(1)_dir)
endef

PARTITION_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_128x64.lib
TOP_LIBS       := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib

$(eval $(call level_stages,ldec_partition,designs/ldec_partition.json,$(PARTITION_LIBS),))
$(eval $(call level_stages,chert_ldec,design.json,$(TOP_LIBS),ldec_partition))

# Top-level stages beyond the common ones
-include flow/chert_ldec.mk

partition: ldec_partition-place
top:       chert_ldec-place

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Each step runs even when an earlier one fails. A failed step that the
# pending list names by itself (a key without a colon) is counted as open.
CI_STEPS := partition-design partition-flow partition-early partition-check \
            top-design top-flow top-early

ci:
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  elif grep -q "^$$step " signoff/pending; then open=$$((open + 1)); echo "step $$step open"; \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "steps open by the pending list: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-partition-design:
	signoff run signoff/ldec_partition.toml --only lock,design,bench

ci-partition-flow: ldec_partition-place

ci-partition-early: ldec_partition-place
	signoff run signoff/ldec_partition.toml --early $(BUILD)/ldec_partition/3_place.def

ci-partition-check: ldec_partition-place
	$(PYTHON) scripts/check_floorplan.py ldec_partition $(BUILD)/ldec_partition

ci-top-design:
	signoff run signoff/chert_ldec.toml --only lock,design,bench

ci-top-flow: chert_ldec-synth

ci-top-early: chert_ldec-synth
	signoff run signoff/chert_ldec.toml --early $(BUILD)/chert_ldec/1_synth.v

clean:
	rm -rf $(BUILD)/ldec_partition $(BUILD)/chert_ldec

FORCE:
