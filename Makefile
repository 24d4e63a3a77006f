# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of both levels
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Product
# ---------------------------------------------------------------------------
# LANES=80 points the product targets (partition, top, signoff, handoff and
# the own checks) at the 80-lane levels, which build in folders of their own.
# Every level's stage targets exist at either setting.
LANES ?= 160
ifeq ($(LANES),160)
  PARTITION    := ldec_partition
  TOP          := chert_ldec
  HANDOFF_NAME := handoff
else ifeq ($(LANES),80)
  PARTITION    := ldec_partition_l80
  TOP          := chert_ldec_l80
  HANDOFF_NAME := handoff_l80
else
  $(error LANES is 160 or 80, not $(LANES))
endif

include tools/tools.mk

BUILD     := build
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON    := python3

# Hand-off views come from the routed block; VIEW_STAGE=4_cts gives early ones.
VIEW_STAGE ?= 6_final

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: all partition top check ci clean FORCE
all: partition top

# Files and include folders of a level, in the order of its design description
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_inc   = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(1))

# A stamp is rewritten only when the content of its inputs changes, and a
# stage depends on its stamp alone, so it is redone only when what it reads
# is different. The stamp names the stage before it only to order the two.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# The kit's fake RAMs have no layout, so the merge lets their cells stay
# empty. The technology file lists its LEFs from the DEF's folder.
# $(call merge_gds,level,def,gds,block_lefs,block_gds)
define merge_gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(dir $(3))klayout.lyt \
	  --lef-files $(CELL_LEFS) $(MACRO_LEFS) $(4) --reference-dir $(abspath $(dir $(2)))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) \
	  -rd in_files="$(CELL_GDS) $(5)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(3) -rd tech_file=$(dir $(3))klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3:.gds=_merge.log) 2>&1 \
	  || (tail -20 $(3:.gds=_merge.log); false)
endef

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
# $(call level_stages,level,design_json,macro_libs,black_boxes)
define level_stages
$(1)_dir   := $(BUILD)/$(1)
$(1)_files  = $$(call design_files,$(2))
$(1)_inc    = $$(call design_inc,$(2))
$(1)_heads  = $$(wildcard $$(addsuffix /*.svh,$$($(1)_inc)))
$(1)_flow   = flow/setup.tcl flow/$(1).tcl tools/pnr_hooks.tcl
$(1)_pnr    = DESIGN=$(1) BUILD_DIR=$$($(1)_dir)

$$($(1)_dir)/synth.inputs: FORCE
	$$(call stamp,$$($(1)_files) $$($(1)_heads) constraints/$(1).func.sdc tools/synth.tcl)

$$($(1)_dir)/1_synth.v: $$($(1)_dir)/synth.inputs
	$$(call synthesize,$(1),$$($(1)_dir)/synth,$$($(1)_files),constraints/$(1).func.sdc,$(3),$(4),,$$($(1)_inc))
	cp $$($(1)_dir)/synth/$(1).v $$@

$$($(1)_dir)/unit_cells.txt: $$($(1)_dir)/synth.inputs
	$$(call synthesize,$(1),$$($(1)_dir)/units,$$($(1)_files),constraints/$(1).func.sdc,$(3),$(4),keep,$$($(1)_inc))
	$(PYTHON) scripts/unit_cells.py $$($(1)_dir)/units/$(1).v $(1) > $$@
	cat $$@

$$($(1)_dir)/floorplan.inputs: FORCE $$($(1)_dir)/1_synth.v
	$$(call stamp,$$($(1)_dir)/1_synth.v flow/floorplan.tcl flow/$(1).macros.tcl flow/$(1).pins.tcl $$($(1)_flow) constraints/$(1).func.sdc)

$$($(1)_dir)/2_1_floorplan.odb: $$($(1)_dir)/floorplan.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/floorplan.tcl,$$($(1)_dir)/2_1_floorplan.log)

$$($(1)_dir)/pdn.inputs: FORCE $$($(1)_dir)/2_1_floorplan.odb
	$$(call stamp,$$($(1)_dir)/2_1_floorplan.def flow/pdn.tcl flow/$(1).pdn.tcl $$($(1)_flow))

$$($(1)_dir)/2_2_pdn.odb: $$($(1)_dir)/pdn.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/pdn.tcl,$$($(1)_dir)/2_2_pdn.log)

$$($(1)_dir)/scan.inputs: FORCE $$($(1)_dir)/2_2_pdn.odb
	$$(call stamp,$$($(1)_dir)/2_2_pdn.def flow/scan_swap.tcl $$($(1)_flow))

$$($(1)_dir)/2_3_scan.odb: $$($(1)_dir)/scan.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/scan_swap.tcl,$$($(1)_dir)/2_3_scan.log)

$$($(1)_dir)/route.inputs: FORCE $$($(1)_dir)/5_1_grt.odb
	$$(call stamp,$$($(1)_dir)/5_1_grt.def flow/route.tcl $$($(1)_flow))

$$($(1)_dir)/5_2_route.odb: $$($(1)_dir)/route.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/route.tcl,$$($(1)_dir)/5_2_route.log)

# Hand-off views, from the stage that VIEW_STAGE names
$$($(1)_dir)/views.inputs: FORCE $$($(1)_dir)/$$(VIEW_STAGE).odb
	$$(call stamp,$$($(1)_dir)/$$(VIEW_STAGE).def flow/abstract.tcl flow/timing_model.tcl \
	  constraints/$(1).func.sdc $$($(1)_flow))

$$($(1)_dir)/$(1).lef $$($(1)_dir)/$(1).v &: $$($(1)_dir)/views.inputs
	$$($(1)_pnr) VIEW_STAGE=$$(VIEW_STAGE) $$(call place_and_route,flow/abstract.tcl,$$($(1)_dir)/abstract.log)

$$($(1)_dir)/$(1)_%.lib: $$($(1)_dir)/views.inputs
	$$($(1)_pnr) VIEW_STAGE=$$(VIEW_STAGE) CORNERS=$$* $$(call place_and_route,flow/timing_model.tcl,$$($(1)_dir)/timing_model_$$*.log)

.PHONY: $(1)-units $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-check \
        $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-views
$(1)-synth:     $$($(1)_dir)/1_synth.v
$(1)-units:     $$($(1)_dir)/unit_cells.txt
$(1)-floorplan: $$($(1)_dir)/2_1_floorplan.odb
$(1)-pdn:       $$($(1)_dir)/2_2_pdn.odb
$(1)-scan:      $$($(1)_dir)/2_3_scan.odb
$(1)-place:     $$($(1)_dir)/3_place.odb
$(1)-cts:       $$($(1)_dir)/4_cts.odb
$(1)-grt:       $$($(1)_dir)/5_1_grt.odb
$(1)-route:     $$($(1)_dir)/5_2_route.odb
$(1)-final:     $$($(1)_dir)/6_final.odb
$(1)-gds:       $$($(1)_dir)/6_final.gds
$(1)-views:     $$($(1)_dir)/$(1).lef $$($(1)_dir)/$(1).v $$($(1)_dir)/$(1)_slow.lib $$($(1)_dir)/$(1)_typical.lib $$($(1)_dir)/$(1)_fast.lib
$(1)-check:     $$($(1)_dir)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(1) $$($(1)_dir)
	$(PYTHON) scripts/check_flow.py $(1) $$($(1)_dir)
endef

# Placement, tree, global route and final stage of a level that has no
# recipes of its own for them (the top's stand in flow/chert_ldec.mk)
# $(call layout_stages,level)
define layout_stages
$$($(1)_dir)/place.inputs: FORCE $$($(1)_dir)/2_3_scan.odb
	$$(call stamp,$$($(1)_dir)/2_3_scan.def flow/place.tcl $$($(1)_flow))

$$($(1)_dir)/3_place.odb: $$($(1)_dir)/place.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/place.tcl,$$($(1)_dir)/3_place.log)
	$$($(1)_pnr) STAGE=3_place $$(call draw_layout,flow/draw.tcl)

$$($(1)_dir)/cts.inputs: FORCE $$($(1)_dir)/3_place.odb
	$$(call stamp,$$($(1)_dir)/3_place.def flow/cts.tcl flow/scan_stitch.tcl tools/pnr_hooks.tcl $$($(1)_flow))

$$($(1)_dir)/4_cts.odb: $$($(1)_dir)/cts.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/cts.tcl,$$($(1)_dir)/4_cts.log)

$$($(1)_dir)/grt.inputs: FORCE $$($(1)_dir)/4_cts.odb
	$$(call stamp,$$($(1)_dir)/4_cts.def flow/global_route.tcl $$($(1)_flow))

$$($(1)_dir)/5_1_grt.odb: $$($(1)_dir)/grt.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/global_route.tcl,$$($(1)_dir)/5_1_grt.log)

$$($(1)_dir)/final.inputs: FORCE $$($(1)_dir)/5_2_route.odb
	$$(call stamp,$$($(1)_dir)/5_2_route.def flow/final.tcl $$($(1)_flow))

$$($(1)_dir)/6_final.odb: $$($(1)_dir)/final.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/final.tcl,$$($(1)_dir)/6_final.log)
	$$($(1)_pnr) STAGE=6_final $$(call draw_layout,flow/draw.tcl)

$$($(1)_dir)/6_final.gds: $$($(1)_dir)/6_final.odb
	$$(call merge_gds,$(1),$$($(1)_dir)/6_final.def,$$@)

endef

PARTITION_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_128x64.lib
TOP_LIBS       := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib

$(eval $(call level_stages,ldec_partition,designs/ldec_partition.json,$(PARTITION_LIBS),))
$(eval $(call level_stages,chert_ldec,design.json,$(TOP_LIBS),ldec_partition))
$(eval $(call layout_stages,ldec_partition))

$(eval $(call level_stages,ldec_partition_l80,designs/ldec_partition_l80.json,$(PARTITION_LIBS),))
$(eval $(call level_stages,chert_ldec_l80,designs/chert_ldec_l80.json,$(TOP_LIBS),ldec_partition_l80))
$(eval $(call layout_stages,ldec_partition_l80))

# Top-level stages beyond the common ones
-include flow/chert_ldec.mk
include formal/model.mk
-include flow/handoff.mk

partition: $(PARTITION)-place
top:       $(TOP)-place

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The layout chain builds the partition, then the top, then checks their
# databases, so its steps run in turn. The design checks of all four levels
# and the RTL checks run beside it.
CI_CHAIN := partition-flow partition-early partition-check top-flow top-early \
            partition-equiv top-equiv scan-shift scan-shift-top slvt-share
CI_ALONE := partition-design top-design partition-design-l80 top-design-l80 \
            reset-xcheck latency-check latency-check-l80
CI_STEPS := $(CI_CHAIN) $(CI_ALONE)
CI_LOG   := $(BUILD)/ci

# Thread counts
# Five steps run at once, 12 threads in all: the chain at 2, each
# partition's design checks at 2 and each top's at 3. The tops' mutants take
# longest, so they get the spare cores. The RTL checks wait for a free slot
# and take seconds. Synthesis and layout at 2 threads give the same
# databases as at 8.
CI_JOBS            := 5
CI_CHAIN_THREADS   := 2
CI_PARTITION_CORES := 2
CI_TOP_CORES       := 3
CI_THREADS         := PNR_THREADS=$(CI_CHAIN_THREADS) SYNTH_THREADS=$(CI_CHAIN_THREADS) \
                      EQUIV_THREADS=$(CI_CHAIN_THREADS)
CI_DESIGN_CHECKS   := lock,design,bench,coverage,mutants

# A step's recipe calls make, so only --output-sync=recurse keeps its lines
# together.
.PHONY: ci
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=recurse $(CI_STEPS:%=$(CI_LOG)/%.result); \
	passed=0; failed=0; open=0; \
	echo; \
	for step in $(CI_STEPS); do \
	  read -r name verdict seconds < $(CI_LOG)/$$step.result || { verdict=failed; seconds=-; }; \
	  printf '%-22s %-7s %6s s\n' $$step $$verdict $$seconds; \
	  case $$verdict in \
	    passed) passed=$$((passed + 1)) ;; \
	    open)   open=$$((open + 1)) ;; \
	    *)      failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed, $$open open by the pending list, $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0

# One step, with its output in its own log. The step's make runs with -j 1
# so that it takes no job slots beyond its own. A failed step that the
# pending list names by itself (a key without a colon) is counted as open.
$(CI_LOG)/%.result:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 $(CI_THREADS) ci-$* > $(CI_LOG)/$*.log 2>&1; then verdict=passed; \
	elif grep -q -E "^$*[[:space:]]" signoff/pending; then verdict=open; \
	else verdict=failed; fi; \
	echo "$* $$verdict $$(($$(date +%s) - start))" | tee $@; \
	if [ $$verdict != passed ]; then tail -n 15 $(CI_LOG)/$*.log | sed 's/^/  /'; fi

# Chain order
# $(call ci_chain_order,steps)
define ci_chain_order
$(if $(word 2,$(1)),$(CI_LOG)/$(word 2,$(1)).result: | $(CI_LOG)/$(word 1,$(1)).result
$(call ci_chain_order,$(wordlist 2,$(words $(1)),$(1))))
endef
$(eval $(call ci_chain_order,$(CI_CHAIN)))

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
# Design checks, each in a folder of its own
# $(call ci_design,configuration,cores)
ci_design = signoff run signoff/$(1).toml --only $(CI_DESIGN_CHECKS) -j $(2) \
              --out $(CI_LOG)/$(@:ci-%=%)

ci-partition-design:
	$(call ci_design,$(PARTITION),$(CI_PARTITION_CORES))

ci-top-design:
	$(call ci_design,$(TOP),$(CI_TOP_CORES))

ci-partition-design-l80:
	$(call ci_design,ldec_partition_l80,$(CI_PARTITION_CORES))

ci-top-design-l80:
	$(call ci_design,chert_ldec_l80,$(CI_TOP_CORES))

# Layout chain
ci-partition-flow: $(PARTITION)-route
	$(PYTHON) scripts/check_flow.py $(PARTITION) $(BUILD)/$(PARTITION)

ci-partition-early: $(PARTITION)-cts
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/4_cts.def \
	  -j $(CI_CHAIN_THREADS) --out $(CI_LOG)/partition-early

ci-partition-check: $(PARTITION)-route check-floorplan

.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(PARTITION) $(BUILD)/$(PARTITION)

ci-top-flow: $(TOP)-gds
	$(PYTHON) scripts/check_flow.py $(TOP) $(BUILD)/$(TOP)

ci-top-early:
	$(MAKE) --no-print-directory $(TOP)-early EARLY_CORES=$(CI_CHAIN_THREADS)

# Equivalence of each level's last netlist with its RTL
ci-partition-equiv: $(PARTITION)-route
	$(MAKE) --no-print-directory equiv-partition

ci-top-equiv: $(TOP)-gds
	$(MAKE) --no-print-directory equiv-top

# Own checks of what sign-off does not measure
ci-reset-xcheck: reset-xcheck
ci-latency-check: latency-check
ci-scan-shift: $(PARTITION)-route scan-shift
ci-scan-shift-top: $(TOP)-gds scan-shift-top
ci-slvt-share: slvt-share

ci-latency-check-l80:
	$(MAKE) --no-print-directory latency-check LANES=80

.PHONY: slvt-share ir-split
slvt-share:
	$(PYTHON) scripts/slvt_share.py$(if $(filter 80,$(LANES)), --levels $(PARTITION) $(TOP))

ir-split:
	$(PYTHON) scripts/ir_split.py$(if $(filter 80,$(LANES)), --levels $(PARTITION) $(TOP))

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------
# Both levels are rebuilt to GDS and views, the sign-off command runs on each
# in turn, then the hand-off views (flat timing reads their SDC) and the own
# checks. Every step runs even when an earlier one
# fails, and the target fails when any step fails.
SIGNOFF_STEPS := signoff-partition signoff-top handoff equiv-partition equiv-top flat-timing \
                 reset-xcheck latency-check scan-shift scan-shift-top slvt-share ir-split \
                 check-floorplan
SIGNOFF_LEVELS := $(PARTITION) $(TOP)

.PHONY: signoff signoff-partition signoff-top
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "step $$step failed"; }; \
	done; \
	echo "$$failed steps failed"; \
	for level in $(SIGNOFF_LEVELS); do \
	  tail -n 1 $(BUILD)/logs/signoff_$$level.log 2>/dev/null | grep . || echo "$$level: no sign-off verdict"; \
	done; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv with the run's figures.
# Only a last line of SIGNOFF PASS signs a level off, so OPEN, PARTIAL and
# FAIL all fail the step although the command exits 0 on the first two.
SIGNOFF_FLAGS ?=

define signoff_level
	@mkdir -p $(BUILD)/logs
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/logs/signoff_$(1).log
	@tail -n 1 $(BUILD)/logs/signoff_$(1).log | grep -q '^SIGNOFF PASS' \
	  || { echo "$(1) is not signed off"; false; }
endef

signoff-partition: $(PARTITION)-gds $(PARTITION)-views
	$(call signoff_level,$(PARTITION))

signoff-top: $(TOP)-gds
	$(call signoff_level,$(TOP))

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP)

# The README's picture: the routed top's picture scaled to 320 pixels
.PHONY: readme-picture
readme-picture: $(BUILD)/chert_ldec/6_final.png
	convert $< -resize 320x -colors 256 runs/chert_ldec_small.png

FORCE:
