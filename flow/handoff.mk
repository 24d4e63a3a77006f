# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels in one folder
# ---------------------------------------------------------------------------
# The views come from the signed-off databases as they stand. No flow
# target is a prerequisite, so that a hand-off never rebuilds a stage, and
# every run writes the folder anew so that MANIFEST names the commit of all
# of it.
HANDOFF         ?= $(BUILD)/handoff
handoff_work    := $(HANDOFF)/work
handoff_corners := slow typical fast
handoff_modes   := func shift
handoff_top     := $(HANDOFF)/chert_ldec
handoff_block   := $(HANDOFF)/ldec_partition

# Copied unchanged, as destination:source. The SPEF is the extraction that
# sign-off timed, which serves every corner (one set of RC rules).
handoff_copies := \
  chert_ldec/chert_ldec.gds:$(chert_ldec_dir)/6_final.gds \
  chert_ldec/chert_ldec.spef:$(BUILD)/signoff/chert_ldec/parasitics/SS.spef \
  ldec_partition/ldec_partition.gds:$(ldec_partition_dir)/6_final.gds \
  ldec_partition/ldec_partition.lef:$(ldec_partition_dir)/ldec_partition.lef \
  ldec_partition/ldec_partition.v:$(ldec_partition_dir)/ldec_partition.v \
  ldec_partition/ldec_partition.spef:$(BUILD)/signoff/ldec_partition/parasitics/SS.spef \
  $(foreach corner,$(handoff_corners),ldec_partition/ldec_partition_$(corner).lib:$(ldec_partition_dir)/ldec_partition_$(corner).lib)

# Files that each level's last sign-off report lists with its checksum
handoff_top_report   := $(BUILD)/signoff/chert_ldec/report.json
handoff_block_report := $(BUILD)/signoff/ldec_partition/report.json
handoff_signed_off := \
  $(foreach file,$(chert_ldec_dir)/6_final.def $(chert_ldec_dir)/6_final.gds \
    $(ldec_partition_dir)/6_final.gds $(ldec_partition_dir)/ldec_partition.lef \
    $(foreach corner,$(handoff_corners),$(ldec_partition_dir)/ldec_partition_$(corner).lib) \
    constraints/chert_ldec.func.sdc constraints/chert_ldec.shift.sdc,$(handoff_top_report):$(file)) \
  $(foreach file,$(ldec_partition_dir)/6_final.def $(ldec_partition_dir)/6_final.gds \
    constraints/ldec_partition.func.sdc constraints/ldec_partition.shift.sdc,$(handoff_block_report):$(file))

handoff_inputs := $(foreach pair,$(handoff_copies),$(lastword $(subst :, ,$(pair)))) \
                  $(chert_ldec_dir)/6_final.odb $(chert_ldec_dir)/6_final.def $(ldec_partition_dir)/6_final.def \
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

	HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=abstract CORNERS=slow $(chert_ldec_pnr) \
	  $(call place_and_route,flow/handoff_views.tcl,$(handoff_work)/abstract.log)
	@grep "^handoff:" $(handoff_work)/abstract.log

	for corner in $(handoff_corners); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=liberty CORNERS=$$corner $(chert_ldec_pnr) \
	    $(call place_and_route,flow/handoff_views.tcl,$(handoff_work)/liberty_$$corner.log) || exit 1; \
	  grep "^handoff:" $(handoff_work)/liberty_$$corner.log; \
	done

	@for level in chert_ldec ldec_partition; do \
	  cmp -s $(BUILD)/signoff/$$level/parasitics/SS.spef $(BUILD)/signoff/$$level/parasitics/FF.spef \
	    || { echo "handoff: $$level's sign-off extraction differs by corner"; exit 1; }; \
	done

	@# Each SDC with its clock references written out, from the signed-off
	@# netlist and extraction, one corner a session
	@for level in chert_ldec ldec_partition; do \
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
	      HANDOFF_BLOCK_LIB=$$([ $$level = chert_ldec ] && echo $(handoff_block)/ldec_partition_$$corner.lib) \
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

	$(PYTHON) scripts/pin_order.py $(chert_ldec_dir)/6_final.def $(handoff_top)/chert_ldec_pins.txt
	$(PYTHON) scripts/pin_order.py $(ldec_partition_dir)/6_final.def $(handoff_block)/ldec_partition_pins.txt \
	  --top-def $(chert_ldec_dir)/6_final.def
	$(PYTHON) scripts/budgets.py $(chert_ldec_dir)/6_final.def $(handoff_top)/chert_ldec_budgets.txt \
	  constraints/chert_ldec.func.sdc constraints/chert_ldec.shift.sdc
	$(PYTHON) scripts/budgets.py $(ldec_partition_dir)/6_final.def $(handoff_block)/ldec_partition_budgets.txt \
	  constraints/ldec_partition.func.sdc constraints/ldec_partition.shift.sdc --outside spine --inside partition

	@{ echo "commit  $$(git rev-parse HEAD)"; \
	   changed=$$(git status --porcelain | wc -l); \
	   if [ $$changed -eq 0 ]; then echo "tree    clean"; else echo "tree    not clean, $$changed paths differ from the commit"; fi; \
	   echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	   for report in $(handoff_top_report) $(handoff_block_report); do \
	     echo "verdict $$(grep -o -m1 '"verdict": "[A-Z]*"' $$report | cut -d'"' -f4) in $$report"; \
	   done; \
	   echo; \
	   printf '%-42s %12s  %s\n' file bytes sha256; \
	   cd $(HANDOFF) && for file in chert_ldec/* ldec_partition/*; do \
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
	for level in chert_ldec ldec_partition; do \
	  for job in $(handoff_jobs); do \
	    log=$(handoff_work)/readback_$${level}_$$(echo $$job | tr : _).log; rm -f $$log; \
	    READBACK_LEVEL=$$level READBACK_VIEW=$${job%%:*} READBACK_CORNER=$${job#*:} READBACK_MODE=$${job#*:} \
	    READBACK_DIR=$(HANDOFF)/$$level READBACK_LOG=$$log \
	    READBACK_BLOCK_LEF=$(handoff_block)/ldec_partition.lef READBACK_BLOCK_LIB=$(handoff_block)/ldec_partition_slow.lib \
	      $(call place_and_route,flow/handoff_readback.tcl,$$log) > /dev/null; \
	    report $$? $$log "$$level $$job"; \
	  done; \
	  for mode in $(handoff_modes); do \
	    log=$(handoff_work)/readback_$${level}_timing_$$mode.log; rm -f $$log; \
	    rows=$(handoff_work)/readback_$${level}_$${mode}_paths.tsv; \
	    READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_DIR=$(HANDOFF)/$$level READBACK_LOG=$$log \
	    READBACK_ROWS=$$rows READBACK_UNCLOCKED=$${rows%_paths.tsv}_unclocked.txt \
	    READBACK_BLOCK_LIB=$(handoff_block)/ldec_partition_slow.lib \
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
	  block=$$([ $$level = chert_ldec ] && echo "--block ldec_partition --block-gds $(handoff_block)/ldec_partition.gds"); \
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
