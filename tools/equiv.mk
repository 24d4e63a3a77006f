# ---------------------------------------------------------------------------
# equiv.mk : eqcheck proof of each level's last netlist
# ---------------------------------------------------------------------------
EQUIV_THREADS := 8
EQUIV_BUDGET  := 1800
EQUIV_JOB     := tools/equiv_job.yaml

# Stages that write a layout. The proof takes the newest of these and the
# synthesized netlist, so a flow that stopped after synthesis is proved on
# what it reached.
EQUIV_STAGES := 6_final 5_2_route 5_1_grt 4_cts 3_place 2_3_scan

# Stage of the newest of some netlists and layouts
equiv_newest = $(if $(1),$(basename $(notdir $(firstword $(shell ls -t $(1))))))

# Slow-corner cell libraries, the ones synthesis maps to
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Clock ports of a design description
equiv_clocks = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))

# The checker refuses a path through a symbolic link, and build is one.
EQUIV_DIR  = $(BUILD)/equiv
equiv_root = $(realpath $(dir $(EQUIV_DIR)))/$(notdir $(EQUIV_DIR))

# ---------------------------------------------------------------------------
# Proof of one level
# ---------------------------------------------------------------------------
# EQUIV_NETLIST names another netlist to prove in place of the flow's.
# $(call equiv_level,level,design_json,macro_libs,black_boxes)
define equiv_level
.PHONY: equiv-$(1)
equiv-$(1): equiv_work  = $$(equiv_root)/$(1)
equiv-$(1): equiv_stage = $$(call equiv_newest,$$(wildcard $$(EQUIV_STAGES:%=$$($(1)_dir)/%.odb) $$($(1)_dir)/1_synth.v))
equiv-$(1): equiv_clock = $$(call equiv_clocks,$(2))
equiv-$(1):
	@test -d $$(dir $$(EQUIV_DIR)) || (echo "no build folder"; false)
	@test -n "$$(EQUIV_NETLIST)$$(equiv_stage)" || (echo "$(1) has no netlist"; false)
	@test -d $$($(1)_dir)/synth/stages || (echo "$(1) has no synthesis stages"; false)
	rm -rf $$(equiv_work)
	mkdir -p $$(equiv_work)/inputs

# Netlist, written from the layout database of the stage
	if [ -n "$$(EQUIV_NETLIST)" ]; then \
	  cp $$(EQUIV_NETLIST) $$(equiv_work)/inputs/layout.v; \
	elif [ $$(equiv_stage) = 1_synth ]; then \
	  cp $$($(1)_dir)/1_synth.v $$(equiv_work)/inputs/layout.v; \
	else \
	  printf 'read_db %s\nwrite_verilog %s\n' $$(abspath $$($(1)_dir)/$$(equiv_stage).odb) \
	    $$(equiv_work)/inputs/layout.v > $$(equiv_work)/write_netlist.tcl; \
	  laypnr -no_init -no_splash -exit $$(equiv_work)/write_netlist.tcl > $$(equiv_work)/write_netlist.log 2>&1 \
	    || (tail -20 $$(equiv_work)/write_netlist.log; false); \
	fi
	@echo "$(1): netlist of $$(if $$(EQUIV_NETLIST),$$(EQUIV_NETLIST),stage $$(equiv_stage))"

# Scan chains are stitched after synthesis, so their outputs stay out of the proof.
	$$(PYTHON) scripts/remove_ports.py $$(equiv_work)/inputs/layout.v $$(equiv_work)/inputs/netlist.v \
	  --module $(1) --port scan_out
	rm $$(equiv_work)/inputs/layout.v

# Reference
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQUIV_CELL_LIBS) $(3)) $$(addprefix --blackbox ,$(4)) \
	  --remove-port scan_out -o $$(equiv_work)/inputs/reference.v --findings $$(equiv_work)/inputs/reference.findings \
	  $$(addprefix -I ,$$(call design_inc,$(2))) \
	  $$(call design_files,$(2)) > $$(equiv_work)/reference.log 2>&1 || (tail -20 $$(equiv_work)/reference.log; false)
	cp -r $$($(1)_dir)/synth/stages $$(equiv_work)/inputs/stages

# Job. An x in the reference (a read past the end of an array, say) may be
# any value in the netlist, so such a reference is proved with golden_x
# dont_care, which the verdict line then names.
	if grep -q -E "^(x|undriven|full_case|parallel_case) " $$(equiv_work)/inputs/reference.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@TOP@|$(1)|" -e "s|@GOLDEN_X@|$$$$golden_x|" \
	  -e "s|@LIBERTY@|$$(subst $$(equiv_space),$$(equiv_comma)$$(equiv_space),$$(strip $$(foreach lib,$$(EQUIV_CELL_LIBS) $(3),'$$(lib)')))|" \
	  -e "s|@CLOCKS@|$$(subst $$(equiv_space),$$(equiv_comma)$$(equiv_space),$$(strip $$(foreach clock,$$(equiv_clock),'$$(clock)')))|" \
	  -e "s|@CONTROL_RULE@|$$(if $$(word 2,$$(equiv_clock)),off,on)|" \
	  -e "s|@THREADS@|$$(EQUIV_THREADS)|" -e "s|@BUDGET@|$$(EQUIV_BUDGET)|" \
	  $$(EQUIV_JOB) > $$(equiv_work)/job.yaml

# Only exit 0 passes, so an undecided proof fails as well.
	cd $$(equiv_work) && { eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "Verdict" run.log || tail -20 run.log; exit $$$$status; }
endef

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

$(eval $(call equiv_level,ldec_partition,designs/ldec_partition.json,$$(PARTITION_LIBS),))
$(eval $(call equiv_level,chert_ldec,design.json,$$(TOP_LIBS),ldec_partition))
$(eval $(call equiv_level,ldec_partition_l80,designs/ldec_partition_l80.json,$$(PARTITION_LIBS),))
$(eval $(call equiv_level,chert_ldec_l80,designs/chert_ldec_l80.json,$$(TOP_LIBS),ldec_partition_l80))

# The product's levels, which LANES chooses
.PHONY: equiv-partition equiv-top
equiv-partition: equiv-$(PARTITION)
equiv-top:       equiv-$(TOP)
