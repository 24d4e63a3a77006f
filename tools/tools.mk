# ---------------------------------------------------------------------------
# tools.mk : tool commands behind the flow's make targets
# ---------------------------------------------------------------------------
# Thread counts are fixed so that two runs side by side stay within the
# machine's share.
SYNTH_THREADS := 4
PNR_THREADS   := 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,level,out_dir,files,sdc,macro_libs,black_boxes,keep_hierarchy,include_dirs)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(abspath $(2)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOX="$(6)" SYNTH_KEEP_HIERARCHY=$(if $(7),1,0) \
	SYNTH_INCLUDE="$(8)" \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(2)/synth.log
endef

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# $(call place_and_route,script,log)
define place_and_route
	FLOW_HOOKS=tools/pnr_hooks.tcl \
	laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || (tail -30 $(2); false)
endef

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# laypnr draws no pictures, so OpenROAD's viewer renders the stage's DEF.
define draw_layout
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > /dev/null 2>&1
endef

# Own checks of the design (four-state reset check, scan shift, latency)
-include tools/checks.mk

# Equivalence of layout netlists and RTL
-include tools/equiv.mk

# Flat timing of both levels
-include tools/flat.mk
