# ---------------------------------------------------------------------------
# chert_ldec.mk : stages of the top level beyond the common ones
# ---------------------------------------------------------------------------
chert_ldec_views := $(chert_ldec_dir)/partition_views

# ---------------------------------------------------------------------------
# Early partition views
# ---------------------------------------------------------------------------
# Abstract and timing views of the placed partition, for the top to
# floorplan and time against until the partition flow writes its own. They
# read the partition's placed database as it stands, so that no top run
# rebuilds the partition.
.PHONY: chert_ldec-partition-views
chert_ldec-partition-views: $(addprefix $(chert_ldec_views)/ldec_partition_,slow.lib typical.lib fast.lib)

$(chert_ldec_views)/ldec_partition.sdc: constraints/ldec_partition.func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(chert_ldec_views)/ldec_partition_%.lib: $(chert_ldec_views)/ldec_partition.sdc flow/chert_ldec.views.tcl
	test -f $(ldec_partition_dir)/3_place.odb
	VIEW_CORNER=$* $(chert_ldec_pnr) $(call place_and_route,flow/chert_ldec.views.tcl,$(chert_ldec_views)/$*.log)

$(chert_ldec_views)/ldec_partition.lef: $(chert_ldec_views)/ldec_partition_slow.lib

# Every stage reads the slow and fast views, so the floorplan waits for the
# partition flow's own and is redone when they change. The early views
# block every layer over the partitions, and a top floorplanned on them
# failed global routing with congestion in the spine, so a clean build
# takes the partition through its hand-off views first.
$(chert_ldec_dir)/2_1_floorplan.odb: $(ldec_partition_dir)/ldec_partition.lef \
  $(ldec_partition_dir)/ldec_partition_slow.lib $(ldec_partition_dir)/ldec_partition_fast.lib

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The top cuts scan_en's setup paths from placement on, as its later stages
# do, so it has a placement recipe of its own.
$(chert_ldec_dir)/place_top.inputs: FORCE $(chert_ldec_dir)/2_3_scan.odb
	$(call stamp,$(chert_ldec_dir)/2_3_scan.def flow/chert_ldec.place.tcl $(chert_ldec_flow))

$(chert_ldec_dir)/3_place.odb: $(chert_ldec_dir)/place_top.inputs
	$(chert_ldec_pnr) $(call place_and_route,flow/chert_ldec.place.tcl,$(chert_ldec_dir)/3_place.log)
	$(chert_ldec_pnr) STAGE=3_place $(call draw_layout,flow/chert_ldec.draw.tcl)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The top builds its own tree, with the DFI row on an early branch of its
# own.
$(chert_ldec_dir)/cts_top.inputs: FORCE $(chert_ldec_dir)/3_place.odb
	$(call stamp,$(chert_ldec_dir)/3_place.def flow/chert_ldec.cts.tcl flow/scan_stitch.tcl $(chert_ldec_flow))

$(chert_ldec_dir)/4_cts.odb: $(chert_ldec_dir)/cts_top.inputs
	$(chert_ldec_pnr) $(call place_and_route,flow/chert_ldec.cts.tcl,$(chert_ldec_dir)/4_cts.log)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The top routes its clock from M5 up and repairs slews before setup, so it
# has its own stage here as well.
$(chert_ldec_dir)/grt_top.inputs: FORCE $(chert_ldec_dir)/4_cts.odb
	$(call stamp,$(chert_ldec_dir)/4_cts.def flow/chert_ldec.grt.tcl $(chert_ldec_flow))

$(chert_ldec_dir)/5_1_grt.odb: $(chert_ldec_dir)/grt_top.inputs
	$(chert_ldec_pnr) $(call place_and_route,flow/chert_ldec.grt.tcl,$(chert_ldec_dir)/5_1_grt.log)

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------
# Detailed routing is the common stage. The ECO lists the ingest inputs
# short of setup with the slow corner alone, then takes hold cells off them
# with the fast corner alone and routes the changed nets.
$(chert_ldec_dir)/eco_top.inputs: FORCE $(chert_ldec_dir)/5_2_route.odb
	$(call stamp,$(chert_ldec_dir)/5_2_route.def flow/chert_ldec.eco.tcl $(chert_ldec_flow))

$(chert_ldec_dir)/5_3_eco.odb: $(chert_ldec_dir)/eco_top.inputs
	CORNERS=slow ECO_STEP=select $(chert_ldec_pnr) \
	  $(call place_and_route,flow/chert_ldec.eco.tcl,$(chert_ldec_dir)/5_3_eco_select.log)
	CORNERS=fast ECO_STEP=apply $(chert_ldec_pnr) \
	  $(call place_and_route,flow/chert_ldec.eco.tcl,$(chert_ldec_dir)/5_3_eco.log)

# ---------------------------------------------------------------------------
# Fill, extraction and GDS
# ---------------------------------------------------------------------------
# The final stage leaves scan_en's setup paths out of its reports, and the
# merge takes the partition's own GDS in as a macro beside the cell
# libraries.
$(chert_ldec_dir)/final_top.inputs: FORCE $(chert_ldec_dir)/5_3_eco.odb
	$(call stamp,$(chert_ldec_dir)/5_3_eco.def flow/chert_ldec.final.tcl flow/corner_report.tcl $(chert_ldec_flow))

$(chert_ldec_dir)/6_final.odb: $(chert_ldec_dir)/final_top.inputs
	$(chert_ldec_pnr) $(call place_and_route,flow/chert_ldec.final.tcl,$(chert_ldec_dir)/6_final.log)
	CORNERS=slow $(chert_ldec_pnr) $(call place_and_route,flow/corner_report.tcl,$(chert_ldec_dir)/6_final_slow.log)
	CORNERS=fast $(chert_ldec_pnr) $(call place_and_route,flow/corner_report.tcl,$(chert_ldec_dir)/6_final_fast.log)
	$(chert_ldec_pnr) STAGE=6_final $(call draw_layout,flow/chert_ldec.draw.tcl)

$(chert_ldec_dir)/6_final.gds: $(chert_ldec_dir)/6_final.odb $(ldec_partition_dir)/6_final.gds
	$(call merge_gds,chert_ldec,$(chert_ldec_dir)/6_final.def,$@,$(abspath $(ldec_partition_dir)/ldec_partition.lef),$(ldec_partition_dir)/6_final.gds)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
.PHONY: chert_ldec-draw
chert_ldec-draw: $(chert_ldec_dir)/3_place.odb
	STAGE=3_place $(chert_ldec_pnr) $(call draw_layout,flow/chert_ldec.draw.tcl)

# ---------------------------------------------------------------------------
# Early sign-off on the placed layout
# ---------------------------------------------------------------------------
# Sign-off reads the partition's abstract and its slow, typical and fast
# views. The partition flow's own views are used where it has written them,
# and the early views stand in for the rest (the typical one, for now).
chert_ldec_own_views   := $(if $(wildcard $(ldec_partition_dir)/ldec_partition.lef),$(ldec_partition_dir),$(chert_ldec_views))
chert_ldec_early_views := $(chert_ldec_dir)/early_views
chert_ldec_view_files  := ldec_partition.lef ldec_partition_slow.lib ldec_partition_typical.lib ldec_partition_fast.lib

.PHONY: chert_ldec-early
chert_ldec-early: $(chert_ldec_dir)/3_place.odb $(chert_ldec_views)/ldec_partition_typical.lib
	mkdir -p $(chert_ldec_early_views)
	for view in $(chert_ldec_view_files); do \
	  if [ -f $(chert_ldec_own_views)/$$view ]; then source=$(chert_ldec_own_views); else source=$(chert_ldec_views); fi; \
	  ln -sfn $(abspath .)/$$source/$$view $(chert_ldec_early_views)/$$view; \
	done
	signoff run signoff/chert_ldec.toml --early $(chert_ldec_dir)/3_place.def -D partition_views=$(chert_ldec_early_views)
