# ---------------------------------------------------------------------------
# model.mk : model checks of the DDR4 protocol and write scheduler
# ---------------------------------------------------------------------------

MODEL_DIR     ?= build/formal
MODEL_NAMES   := ddr4_commands write_scheduler
MODEL_THREADS ?= 4
MODEL_LIMIT_S ?= 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "^Status" $(MODEL_DIR)/$$name.log | tail -1; \
	  grep "states, " $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# Verifier source
$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# The generated verifier needs 16-byte compare-and-swap
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
