# Own sign-off checks

CHECKS_DIR := build/checks
DESIGN_JSON := design.json
STAGE ?= final
DB ?= $(BUILD_DIR)/$(STAGE).odb
NETLIST ?= $(wildcard $(DB:.odb=.v))
SPEF ?= $(wildcard $(DB:.odb=.spef))
# Plan the placed size on the design as placed (57,115 cells in r18), since the first estimate of 50,000 left out
# the tree, port and hold buffers
PLANNED_CELLS ?= 57000
TIME_LIMIT ?= 3600
CELL_MODELS := $(CHECKS_DIR)/cells
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: check-scan check-four-state check-loops check-cells check-floorplan own-checks

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in check-scan check-four-state check-loops check-cells check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

# Copy the platform's RVT cell models, renamed for the LVT and SLVT cells.
# Flops get 10 ps from clock to output, so that a zero-delay clock tree cannot race the shift data.
$(CELL_MODELS)/done:
	@mkdir -p $(CELL_MODELS)
	for flavour in L SL; do \
	  for file in $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(STDCELL_MODELS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (Q/\1buf #0.01 (Q/' $$file \
	      > $(CELL_MODELS)/$${flavour}_$$(basename $$file) || exit 1; \
	  done; \
	done
	touch $@

# Scan shift through every chain of the netlist
check-scan: $(CELL_MODELS)/done
	NETLIST=$(NETLIST) DB=$(DB) CHECKS_DIR=$(CHECKS_DIR) DESIGN_JSON=$(DESIGN_JSON) timeout $(TIME_LIMIT) \
	  $(OPENROAD) scripts/scan_shift_sim.tcl 2>&1 | tee $(CHECKS_DIR)/scan_shift_$(STAGE).log

# Control outputs known after reset, in the RTL
check-four-state: $(CELL_MODELS)/done
	CHECKS_DIR=$(CHECKS_DIR) DESIGN_JSON=$(DESIGN_JSON) timeout $(TIME_LIMIT) tclsh scripts/four_state_sim.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/four_state.log

# Setup and hold slack of the one-cycle loops at SS and FF
check-loops:
	@mkdir -p $(CHECKS_DIR)
	DB=$(DB) SPEF=$(SPEF) CHECKS_DIR=$(CHECKS_DIR) timeout $(TIME_LIMIT) $(OPENROAD) scripts/loop_slack.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/loop_slack_$(STAGE).log

# Placed cells against the planned size
check-cells:
	@mkdir -p $(CHECKS_DIR)
	DB=$(DB) PLANNED_CELLS=$(PLANNED_CELLS) timeout $(TIME_LIMIT) $(OPENROAD) scripts/placed_cells.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/placed_cells_$(STAGE).log

# Floorplan, pin, Vt, scan and routing-layer targets on any stage
check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	BUILD_DIR=$(patsubst %/,%,$(dir $(DB))) STAGE=$(basename $(notdir $(DB))) timeout $(TIME_LIMIT) \
	  $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS_DIR)/check_layout_$(STAGE).log
