# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels in one folder
# ---------------------------------------------------------------------------
# The views come from the signed-off databases as they stand. No flow
# target is a prerequisite, so that a hand-off never rebuilds a stage, and
# every run writes the folder anew so that MANIFEST names the commit of all
# of it.
HANDOFF         ?= $(BUILD)/$(HANDOFF_NAME)
handoff_work    := $(HANDOFF)/work
handoff_corners := slow typical fast
handoff_modes   := func shift
handoff_top     := $(HANDOFF)/$(TOP)
handoff_block   := $(HANDOFF)/$(PARTITION)

# Copied unchanged, as destination:source. The SPEF is the extraction that
# sign-off timed, which serves every corner (one set of RC rules).
handoff_copies := \
  $(TOP)/$(TOP).gds:$($(TOP)_dir)/6_final.gds \
  $(TOP)/$(TOP).spef:$(BUILD)/signoff/$(TOP)/parasitics/SS.spef \
  $(PARTITION)/$(PARTITION).gds:$($(PARTITION)_dir)/6_final.gds \
  $(PARTITION)/$(PARTITION).lef:$($(PARTITION)_dir)/$(PARTITION).lef \
  $(PARTITION)/$(PARTITION).v:$($(PARTITION)_dir)/$(PARTITION).v \
  $(PARTITION)/$(PARTITION).spef:$(BUILD)/signoff/$(PARTITION)/parasitics/SS.spef \
  $(foreach corner,$(handoff_corners),$(PARTITION)/$(PARTITION)_$(corner).lib:$($(PARTITION)_dir)/$(PARTITION)_$(corner).lib)

# Files that each level's last sign-off report lists with its checksum
handoff_top_report   := $(BUILD)/signoff/$(TOP)/report.json
handoff_block_report := $(BUILD)/signoff/$(PARTITION)/report.json
handoff_signed_off := \
  $(foreach file,$($(TOP)_dir)/6_final.def $($(TOP)_dir)/6_final.gds \
    $($(PARTITION)_dir)/6_final.gds $($(PARTITION)_dir)/$(PARTITION).lef \
    $(foreach corner,$(handoff_corners),$($(PARTITION)_dir)/$(PARTITION)_$(corner).lib) \
    constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc,$(handoff_top_report):$(file)) \
  $(foreach file,$($(PARTITION)_dir)/6_final.def $($(PARTITION)_dir)/6_final.gds \
    constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc,$(handoff_block_report):$(file))

handoff_inputs := $(foreach pair,$(handoff_copies),$(lastword $(subst :, ,$(pair)))) \
                  $($(TOP)_dir)/6_final.odb $($(TOP)_dir)/6_final.def $($(PARTITION)_dir)/6_final.def \
                  $(handoff_top_report) $(handoff_block_report)

.PHONY: handoff handoff-views handoff-readback
handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The top's Liberty is written one corner a session, as the flow writes
# the partition's. MANIFEST lists every view with its size and checksum.
# A level whose sign-off ended OPEN, with every failure on the pending
# list, is handed off with that verdict in MANIFEST. FAIL stops the target.
handoff-views:
	@missing=0; for file in $(handoff_inputs); do \
	  test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; test $$missing -eq 0
	@for pair in $(handoff_signed_off); do \
	  report=$${pair%%:*}; file=$${pair#*:}; \
	  grep -q -E '"verdict": "(PASS|OPEN)"' $$report && grep -q "\"$$file\": \"$$(sha256sum $$file | cut -c1-64)\"" $$report \
	    || { echo "handoff: $$file is not the one that $$report judged, or the run failed"; exit 1; }; \
	done
	@echo "handoff: $(words $(handoff_signed_off)) layouts, views and constraints are those that sign-off judged"
	@for report in $(handoff_top_report) $(handoff_block_report); do \
	  echo "handoff: $$report verdict $$(grep -o -m1 '"verdict": "[A-Z]*"' $$report | cut -d'"' -f4)"; \
	done
	mkdir -p $(handoff_work) $(handoff_top) $(handoff_block)
	@for pair in $(handoff_copies); do cp $${pair#*:} $(HANDOFF)/$${pair%%:*} || exit 1; done
	@echo "handoff: $(words $(handoff_copies)) views copied"

	HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=abstract CORNERS=slow $($(TOP)_pnr) \
	  $(call place_and_route,flow/handoff_views.tcl,$(handoff_work)/abstract.log)
	@grep "^handoff:" $(handoff_work)/abstract.log

	for corner in $(handoff_corners); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=liberty CORNERS=$$corner $($(TOP)_pnr) \
	    $(call place_and_route,flow/handoff_views.tcl,$(handoff_work)/liberty_$$corner.log) || exit 1; \
	  grep "^handoff:" $(handoff_work)/liberty_$$corner.log; \
	done

	@for level in $(TOP) $(PARTITION); do \
	  cmp -s $(BUILD)/signoff/$$level/parasitics/SS.spef $(BUILD)/signoff/$$level/parasitics/FF.spef \
	    || { echo "handoff: $$level's sign-off extraction differs by corner"; exit 1; }; \
	done

	@# Each SDC with its clock references written out, from the signed-off
	@# netlist and extraction, one corner a session
	@for level in $(TOP) $(PARTITION); do \
	  for mode in $(handoff_modes); do \
	    chosen=$(handoff_work)/sdc_$${level}_$${mode}_chosen.txt; \
	    $(PYTHON) scripts/handoff_sdc.py constraints/$$level.$$mode.sdc \
	      --signoff $(BUILD)/signoff/$$level/timing/$$mode --chosen $$chosen || exit 1; \
	    rm -f $$chosen.stand_in; \
	    arrivals=""; \
	    for corner in $(handoff_corners); do \
	      file=$(handoff_work)/sdc_$${level}_$${mode}_$$corner.txt; \
	      HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_NETLIST=$(HANDOFF)/$$level/$$level.v HANDOFF_SPEF=$(HANDOFF)/$$level/$$level.spef \
	      HANDOFF_BLOCK_LIB=$$([ $$level = $(TOP) ] && echo $(handoff_block)/$(PARTITION)_$$corner.lib) \
	      HANDOFF_CHOSEN=$$chosen HANDOFF_REFS=$$file \
	        sta -no_init -no_splash -exit flow/handoff_sdc.tcl > $${file%.txt}.log 2>&1 \
	        || { tail -5 $${file%.txt}.log; echo "handoff: $$level $$mode $$corner references failed"; exit 1; }; \
	      grep "^handoff:" $${file%.txt}.log; \
	      arrivals="$$arrivals $$corner=$$file"; \
	    done; \
	    $(PYTHON) scripts/handoff_sdc.py constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/$$level.$$mode.sdc \
	      --signoff $(BUILD)/signoff/$$level/timing/$$mode --arrivals $$arrivals \
	      --database "the hand-off $$level.v with $$level.spef" --commit $$(git rev-parse --short HEAD) || exit 1; \
	  done; \
	done

	$(PYTHON) scripts/pin_order.py $($(TOP)_dir)/6_final.def $(handoff_top)/$(TOP)_pins.txt
	$(PYTHON) scripts/pin_order.py $($(PARTITION)_dir)/6_final.def $(handoff_block)/$(PARTITION)_pins.txt \
	  --top-def $($(TOP)_dir)/6_final.def
	$(PYTHON) scripts/budgets.py $($(TOP)_dir)/6_final.def $(handoff_top)/$(TOP)_budgets.txt \
	  constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
	$(PYTHON) scripts/budgets.py $($(PARTITION)_dir)/6_final.def $(handoff_block)/$(PARTITION)_budgets.txt \
	  constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc --outside spine --inside partition

	@{ echo "commit  $$(git rev-parse HEAD)"; \
	   changed=$$(git status --porcelain | wc -l); \
	   if [ $$changed -eq 0 ]; then echo "tree    clean"; else echo "tree    not clean, $$changed paths differ from the commit"; fi; \
	   echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	   for report in $(handoff_top_report) $(handoff_block_report); do \
	     echo "verdict $$(grep -o -m1 '"verdict": "[A-Z]*"' $$report | cut -d'"' -f4) in $$report"; \
	   done; \
	   echo; \
	   printf '%-42s %12s  %s\n' file bytes sha256; \
	   cd $(HANDOFF) && for file in $(TOP)/* $(PARTITION)/*; do \
	     printf '%-42s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	   done; \
	   echo; \
	   echo "Copied unchanged"; \
	   for pair in $(handoff_copies); do printf '  %-42s from %s\n' $${pair%%:*} $${pair#*:}; done; \
	} > $(HANDOFF)/MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@head -5 $(HANDOFF)/MANIFEST

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# Each view is read by the tool that consumes it, and each prints one line.
# A view that can't be read, or a session that ends without its line, fails
# the target. HANDOFF may name another folder of the same layout.
handoff_jobs := lef liberty:slow liberty:typical liberty:fast

# The netlist, SPEF and each mode's SDC are read in the open timer, without
# the SDC procedures, and each port group's worst slack at SS is compared
# with the sign-off run's. HANDOFF_SIGNOFF may name another sign-off folder.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

handoff-readback:
	@mkdir -p $(handoff_work); \
	report() { \
	  grep "^readback: " $$2 2>/dev/null; \
	  if ! grep -q "^readback: " $$2 2>/dev/null; then echo "readback: $$3 FAIL, no result in $$2"; \
	  elif [ $$1 -ne 0 ] && ! grep -q "^readback: .* FAIL" $$2; then echo "readback: $$3 FAIL, exit status $$1"; fi; \
	}; \
	for level in $(TOP) $(PARTITION); do \
	  for job in $(handoff_jobs); do \
	    log=$(handoff_work)/readback_$${level}_$$(echo $$job | tr : _).log; rm -f $$log; \
	    READBACK_LEVEL=$$level READBACK_VIEW=$${job%%:*} READBACK_CORNER=$${job#*:} READBACK_MODE=$${job#*:} \
	    READBACK_DIR=$(HANDOFF)/$$level READBACK_LOG=$$log \
	    READBACK_BLOCK_LEF=$(handoff_block)/$(PARTITION).lef READBACK_BLOCK_LIB=$(handoff_block)/$(PARTITION)_slow.lib \
	      $(call place_and_route,flow/handoff_readback.tcl,$$log) > /dev/null; \
	    report $$? $$log "$$level $$job"; \
	  done; \
	  for mode in $(handoff_modes); do \
	    log=$(handoff_work)/readback_$${level}_timing_$$mode.log; rm -f $$log; \
	    rows=$(handoff_work)/readback_$${level}_$${mode}_paths.tsv; \
	    READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_DIR=$(HANDOFF)/$$level READBACK_LOG=$$log \
	    READBACK_ROWS=$$rows READBACK_UNCLOCKED=$${rows%_paths.tsv}_unclocked.txt \
	    READBACK_BLOCK_LIB=$(handoff_block)/$(PARTITION)_slow.lib \
	      sta -no_init -no_splash -exit flow/handoff_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then \
	      (cd scripts && $(PYTHON) handoff_compare.py --level $$level --mode $$mode --readback $(abspath $(handoff_work))/$$(basename $$rows) \
	        --signoff $(abspath $(HANDOFF_SIGNOFF))/$$level/timing/$$mode/SS/sta.tsv \
	        --unclocked $(abspath $(handoff_work))/$$(basename $${rows%_paths.tsv})_unclocked.txt \
	        --table $(abspath $(handoff_work))/readback_$${level}_$${mode}_groups.txt) >> $$log 2>&1; \
	      status=$$?; \
	    fi; \
	    report $$status $$log "$$level timing $$mode"; \
	  done; \
	  log=$(handoff_work)/readback_$${level}_gds.log; \
	  block=$$([ $$level = $(TOP) ] && echo "--block $(PARTITION) --block-gds $(handoff_block)/$(PARTITION).gds"); \
	  $(PYTHON) scripts/read_gds.py $(HANDOFF)/$$level/$$level.gds --level $$level \
	    --lef $(HANDOFF)/$$level/$$level.lef $$block > $$log 2>&1; \
	  report $$? $$log "$$level gds"; \
	done | tee $(handoff_work)/readback.txt; \
	passed=$$(grep -c " PASS " $(handoff_work)/readback.txt); \
	failed=$$(grep -c " FAIL" $(handoff_work)/readback.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Seen to fail: the top's functional hand-off SDC with the ingest input
# delay 50 ps longer
.PHONY: handoff-readback-shifted
handoff-readback-shifted:
	sh tests/checks/shifted_delay_run.sh $(HANDOFF) $(HANDOFF_SIGNOFF) $(handoff_work)/shifted
