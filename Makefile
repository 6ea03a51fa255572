# Rate estimator build

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LOGS := $(BUILD_DIR)/logs
PLACED := $(BUILD_DIR)/6_place_detail.odb

.PHONY: synth floorplan power place-global resize place timing clock-report congestion ci-flow check-layout early picture ci \
	ci-function ci-function-eco1 ci-layout ci-function-pipes4 ci-layout-pipes4 ci-layout-compact layout-picture region-map hold-classes clean-flow

# Flow stages, each with its checkpoint
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
power: $(BUILD_DIR)/3_power.odb
place-global: $(BUILD_DIR)/4_place_global.odb
resize: $(BUILD_DIR)/5_resize.odb
place: $(PLACED)

$(BUILD_DIR)/1_synth.v: $(call src,$(RTL_FILES) flow/synth.tcl flow/settings.tcl design.json)
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | grep -E "^(ERROR|Warning: Replacing|Chip area)" || true
	@test -s $@
	@tail -n 4 $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(call src,flow/floorplan.tcl $(HOOKS_2_floorplan)) $(FLOW_COMMON)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD_DIR)/3_power.odb: $(BUILD_DIR)/2_floorplan.odb $(call src,flow/power.tcl $(HOOKS_3_power)) $(FLOW_COMMON)
	$(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/3_power.log

$(BUILD_DIR)/4_place_global.odb: $(BUILD_DIR)/3_power.odb $(call src,flow/place_global.tcl $(HOOKS_4_place_global)) $(FLOW_COMMON)
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(LOGS)/4_place_global.log

$(BUILD_DIR)/5_resize.odb: $(BUILD_DIR)/4_place_global.odb $(call src,flow/resize.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/resize.tcl 2>&1 | tee $(LOGS)/5_resize.log

$(PLACED): $(BUILD_DIR)/5_resize.odb $(call src,flow/place_detail.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/place_detail.tcl 2>&1 | tee $(LOGS)/6_place_detail.log

# Timing at SS and FF after placement
timing: $(PLACED) $(call src,flow/report.tcl)
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report.log

# Clocks at the clock tree (placement estimate), after detailed routing and final (extracted): the worst clock slew,
# the flops on trunk nets and each SRAM's clock against its capturing flops
clock-report: $(call src,scripts/clock_report.tcl)
	@mkdir -p $(BUILD_DIR)/checks
	DB=$(BUILD_DIR)/7_cts.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD_DIR)/checks/clock_report_7_cts.log
	DB=$(BUILD_DIR)/9_route_detail.odb SPEF=$(BUILD_DIR)/9_route_detail.spef $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(BUILD_DIR)/checks/clock_report_9_route_detail.log
	DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(BUILD_DIR)/checks/clock_report_final.log

# Global-route congestion of the placed design
congestion: $(PLACED) $(call src,flow/congestion.tcl)
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log

# CI checks of the flow through global placement
ci-flow: $(BUILD_DIR)/4_place_global.odb $(call src,scripts/check_flow.tcl scripts/check_layout.tcl)
	STAGE=4_place_global MODE=func $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_func.log
	STAGE=4_place_global MODE=scan_shift $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_scan_shift.log
	STAGE=4_place_global $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LOGS)/check_layout_global.log

check-layout: $(PLACED) $(call src,scripts/check_layout.tcl)
	STAGE=6_place_detail $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LOGS)/check_layout.log

early: $(BUILD_DIR)/4_place_global.odb
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/4_place_global.odb --out $(CI_DIR)/early

# Picture of the placed design
picture: $(PLACED) $(call src,scripts/picture.tcl scripts/picture.py)
	STAGE=6_place_detail $(OPENROAD) scripts/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	$${PYTHON_EXE:-python3} scripts/picture.py $(BUILD_DIR)/6_place_detail.boxes.tsv runs/$(PICTURE_PREFIX)placement.png $(PICTURE_ARGS)

# Placement density and routing usage in bins of the core and its west region, from the global-route guides or the
# detailed wires of a stage, with the picture in runs/
REGION_STAGE ?= 8_route_global
region-map: $(call src,scripts/region_usage.tcl scripts/region_map.py)
	@mkdir -p $(BUILD_DIR)/checks
	DB=$(BUILD_DIR)/$(REGION_STAGE).odb OUT=$(BUILD_DIR)/checks/region_$(REGION_STAGE) $(OPENROAD) scripts/region_usage.tcl \
	  2>&1 | tee $(LOGS)/region_$(REGION_STAGE).log
	$(PYTHON) scripts/region_map.py $(BUILD_DIR)/checks/region_$(REGION_STAGE).tsv runs/$(PICTURE_PREFIX)congestion.png

# Hold buffers and hold endpoints by class (SRAM inputs, scan inputs, scan enables, ports, flop data) at one stage,
# on the placement or global-route estimate before detailed routing and on the stage's SPEF after it
HOLD_STAGE ?= 7_cts
hold-classes: $(call src,scripts/hold_classes.tcl)
	@mkdir -p $(BUILD_DIR)/checks
	DB=$(BUILD_DIR)/$(HOLD_STAGE).odb STAGE=$(HOLD_STAGE) OUT=$(BUILD_DIR)/checks/hold_classes_$(HOLD_STAGE).tsv \
	  SPEF=$(if $(filter 7_cts 8_route_global,$(HOLD_STAGE)),,$(BUILD_DIR)/$(HOLD_STAGE).spef) \
	  $(OPENROAD) scripts/hold_classes.tcl 2>&1 | tee $(LOGS)/hold_classes_$(HOLD_STAGE).log

# Picture of the routed design, from the GDS
layout-picture: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(call src,scripts/layout_picture.py)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/final.gds runs/$(PICTURE_PREFIX)layout.png

# Continuous integration, with the bench, mutants and coverage beside the flow through global placement
SIGNOFF_CORES ?= 4
CI_DIR := build/ci$(if $(VARIANT),-$(VARIANT))

ci:
	$(MAKE) --no-print-directory -j6 ci-function ci-function-eco1 ci-layout ci-function-pipes4 ci-layout-pipes4 ci-layout-compact

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

# The same checks on the patched RTL of ECO 1
ci-function-eco1: eco1-rtl
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(CI_DIR)/function-eco1

ci-layout: ci-flow early

# The same checks on the four-pipe derivative: its patched RTL, and its flow through global placement
ci-function-pipes4: pipes4-rtl
	signoff run signoff/$(DESIGN)_pipes4.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(CI_DIR)/function-pipes4

ci-layout-pipes4: pipes4-rtl
	$(MAKE) --no-print-directory VARIANT=pipes4 ci-flow early

# Release 2.1: the same RTL as 2.0, so only its flow through global placement with the pins of 1.1, and its lock
# check in the early run. The bench, mutants and coverage of the four-pipe RTL run once, on 2.0's configuration.
ci-layout-compact: pipes4-rtl
	$(MAKE) --no-print-directory VARIANT=compact ci-flow early

clean-flow:
	rm -rf $(BUILD_DIR)

include mk/checks.mk
include mk/signoff.mk
include mk/backend.mk
include mk/eco1.mk
include mk/model_arrival.mk
include mk/formal.mk
include mk/pipes4.mk
include mk/compact.mk

# The stamp of a source file (flow/settings.mk)
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || { md5sum $* > $@.$$$$ && mv $@.$$$$ $@; }

.PHONY: FORCE
FORCE:
