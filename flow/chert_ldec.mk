# ---------------------------------------------------------------------------
# chert_ldec.mk : stages of a top level beyond the common ones
# ---------------------------------------------------------------------------
# Both products' tops share these stages and their scripts.
# $(call top_stages,top,partition)
define top_stages
$(1)_views := $$($(1)_dir)/partition_views

# ---------------------------------------------------------------------------
# Early partition views
# ---------------------------------------------------------------------------
# Abstract and timing views of the placed partition, for the top to
# floorplan and time against until the partition flow writes its own. They
# read the partition's placed database as it stands, so that no top run
# rebuilds the partition.
.PHONY: $(1)-partition-views
$(1)-partition-views: $$(addprefix $$($(1)_views)/$(2)_,slow.lib typical.lib fast.lib)

$$($(1)_views)/$(2).sdc: constraints/$(2).func.sdc
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$$($(1)_views)/$(2)_%.lib: $$($(1)_views)/$(2).sdc flow/chert_ldec.views.tcl
	test -f $$($(2)_dir)/3_place.odb
	VIEW_CORNER=$$* $$($(1)_pnr) $$(call place_and_route,flow/chert_ldec.views.tcl,$$($(1)_views)/$$*.log)

$$($(1)_views)/$(2).lef: $$($(1)_views)/$(2)_slow.lib

# Every stage reads the slow and fast views, so the floorplan waits for the
# partition flow's own and is redone when they change. The early views
# block every layer over the partitions, and a top floorplanned on them
# failed global routing with congestion in the spine, so a clean build
# takes the partition through its hand-off views first.
$$($(1)_dir)/2_1_floorplan.odb: $$($(2)_dir)/$(2).lef \
  $$($(2)_dir)/$(2)_slow.lib $$($(2)_dir)/$(2)_fast.lib

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The top cuts scan_en's setup paths from placement on, as its later stages
# do, so it has a placement recipe of its own.
$$($(1)_dir)/place_top.inputs: FORCE $$($(1)_dir)/2_3_scan.odb
	$$(call stamp,$$($(1)_dir)/2_3_scan.def flow/chert_ldec.place.tcl $$($(1)_flow))

$$($(1)_dir)/3_place.odb: $$($(1)_dir)/place_top.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/chert_ldec.place.tcl,$$($(1)_dir)/3_place.log)
	$$($(1)_pnr) STAGE=3_place $$(call draw_layout,flow/chert_ldec.draw.tcl)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The top builds its own tree, with the DFI row on an early branch of its
# own.
$$($(1)_dir)/cts_top.inputs: FORCE $$($(1)_dir)/3_place.odb
	$$(call stamp,$$($(1)_dir)/3_place.def flow/chert_ldec.cts.tcl flow/scan_stitch.tcl $$($(1)_flow))

$$($(1)_dir)/4_cts.odb: $$($(1)_dir)/cts_top.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/chert_ldec.cts.tcl,$$($(1)_dir)/4_cts.log)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The top routes its clock from M5 up and repairs slews before setup, so it
# has its own stage here as well.
$$($(1)_dir)/grt_top.inputs: FORCE $$($(1)_dir)/4_cts.odb
	$$(call stamp,$$($(1)_dir)/4_cts.def flow/chert_ldec.grt.tcl $$($(1)_flow))

$$($(1)_dir)/5_1_grt.odb: $$($(1)_dir)/grt_top.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/chert_ldec.grt.tcl,$$($(1)_dir)/5_1_grt.log)

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------
# Detailed routing is the common stage. The ECO lists the ingest inputs
# short of setup with the slow corner alone, then takes hold cells off them
# with the fast corner alone and routes the changed nets.
$$($(1)_dir)/eco_top.inputs: FORCE $$($(1)_dir)/5_2_route.odb
	$$(call stamp,$$($(1)_dir)/5_2_route.def flow/chert_ldec.eco.tcl $$($(1)_flow))

$$($(1)_dir)/5_3_eco.odb: $$($(1)_dir)/eco_top.inputs
	CORNERS=slow ECO_STEP=select $$($(1)_pnr) \
	  $$(call place_and_route,flow/chert_ldec.eco.tcl,$$($(1)_dir)/5_3_eco_select.log)
	CORNERS=fast ECO_STEP=apply $$($(1)_pnr) \
	  $$(call place_and_route,flow/chert_ldec.eco.tcl,$$($(1)_dir)/5_3_eco.log)

# ---------------------------------------------------------------------------
# Fill, extraction and GDS
# ---------------------------------------------------------------------------
# The final stage leaves scan_en's setup paths out of its reports, and the
# merge takes the partition's own GDS in as a macro beside the cell
# libraries.
$$($(1)_dir)/final_top.inputs: FORCE $$($(1)_dir)/5_3_eco.odb
	$$(call stamp,$$($(1)_dir)/5_3_eco.def flow/chert_ldec.final.tcl flow/corner_report.tcl $$($(1)_flow))

$$($(1)_dir)/6_final.odb: $$($(1)_dir)/final_top.inputs
	$$($(1)_pnr) $$(call place_and_route,flow/chert_ldec.final.tcl,$$($(1)_dir)/6_final.log)
	CORNERS=slow $$($(1)_pnr) $$(call place_and_route,flow/corner_report.tcl,$$($(1)_dir)/6_final_slow.log)
	CORNERS=fast $$($(1)_pnr) $$(call place_and_route,flow/corner_report.tcl,$$($(1)_dir)/6_final_fast.log)
	$$($(1)_pnr) STAGE=6_final $$(call draw_layout,flow/chert_ldec.draw.tcl)

$$($(1)_dir)/6_final.gds: $$($(1)_dir)/6_final.odb $$($(2)_dir)/6_final.gds
	$$(call merge_gds,$(1),$$($(1)_dir)/6_final.def,$$@,$$(abspath $$($(2)_dir)/$(2).lef),$$($(2)_dir)/6_final.gds)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
.PHONY: $(1)-draw
$(1)-draw: $$($(1)_dir)/3_place.odb
	STAGE=3_place $$($(1)_pnr) $$(call draw_layout,flow/chert_ldec.draw.tcl)

# ---------------------------------------------------------------------------
# Early sign-off on the placed layout
# ---------------------------------------------------------------------------
# Sign-off reads the partition's abstract and its slow, typical and fast
# views. The partition flow's own views are used where it has written them,
# and the early views stand in for the rest (the typical one, for now).
$(1)_own_views   := $$(if $$(wildcard $$($(2)_dir)/$(2).lef),$$($(2)_dir),$$($(1)_views))
$(1)_early_views := $$($(1)_dir)/early_views
$(1)_view_files  := $(2).lef $(2)_slow.lib $(2)_typical.lib $(2)_fast.lib

.PHONY: $(1)-early
$(1)-early: $$($(1)_dir)/3_place.odb $$($(1)_views)/$(2)_typical.lib
	mkdir -p $$($(1)_early_views)
	for view in $$($(1)_view_files); do \
	  if [ -f $$($(1)_own_views)/$$$$view ]; then source=$$($(1)_own_views); else source=$$($(1)_views); fi; \
	  ln -sfn $$(abspath .)/$$$$source/$$$$view $$($(1)_early_views)/$$$$view; \
	done
	signoff run signoff/$(1).toml --early $$($(1)_dir)/3_place.def -D partition_views=$$($(1)_early_views) \
	  -j $$(EARLY_CORES) --out $$(BUILD)/signoff_early/$(1)
endef

# The early check has a folder of its own, since a run empties its folder
# and the default one holds the full sign-off run's reports.
EARLY_CORES ?= 4

$(eval $(call top_stages,chert_ldec,ldec_partition))
$(eval $(call top_stages,chert_ldec_l80,ldec_partition_l80))
