# Timing model against the routed database

MODEL ?= $(BUILD_DIR)/views/$(DESIGN)_ff.lib
CHECKS_DIR ?= build/checks
TIME_LIMIT ?= 3600

# Run on the final database and its parasitics unless DB or SPEF is given
MODEL_ARRIVAL_DB = $(or $(DB),$(BUILD_DIR)/final.odb)
MODEL_ARRIVAL_SPEF = $(or $(SPEF),$(MODEL_ARRIVAL_DB:.odb=.spef))

.PHONY: check-model-arrival

# FF clock-to-output of the model against the earliest arrival at every output
check-model-arrival:
	@mkdir -p $(CHECKS_DIR)
	DB=$(MODEL_ARRIVAL_DB) SPEF=$(MODEL_ARRIVAL_SPEF) MODEL=$(MODEL) CHECKS_DIR=$(CHECKS_DIR) timeout $(TIME_LIMIT) \
	  $(OPENROAD) scripts/model_arrival.tcl 2>&1 | tee $(CHECKS_DIR)/model_arrival.log
