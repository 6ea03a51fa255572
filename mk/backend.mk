# Clock tree, routing, final database, GDS and hand-off views

CTS_DB := $(BUILD_DIR)/7_cts.odb
GLOBAL_ROUTED := $(BUILD_DIR)/8_route_global.odb
ROUTED := $(BUILD_DIR)/9_route_detail.odb
ECO_DB := $(BUILD_DIR)/10_eco.odb
ECO_HOLD_DB := $(BUILD_DIR)/11_eco_hold.odb
FINAL := $(BUILD_DIR)/final.odb
FINAL_VIEWS := $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.sdc
GDS := $(BUILD_DIR)/final.gds
VIEWS_DIR := $(BUILD_DIR)/views
PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: cts route-global route-detail eco eco-hold final gds views

cts: $(CTS_DB)
route-global: $(GLOBAL_ROUTED)
route-detail: $(ROUTED)
eco: $(ECO_DB)
eco-hold: $(ECO_HOLD_DB)
final: $(FINAL)
gds: $(GDS)

$(CTS_DB): $(PLACED) $(call src,flow/cts.tcl flow/stage_report.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log

$(GLOBAL_ROUTED): $(CTS_DB) $(call src,flow/route_global.tcl flow/stage_report.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(LOGS)/8_route_global.log

$(ROUTED): $(GLOBAL_ROUTED) $(call src,flow/route_detail.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(LOGS)/9_route_detail.log

# Extract the routed database in a session of its own, then repair it in the next
$(ECO_DB): $(ROUTED) $(call src,flow/extract.tcl flow/eco.tcl flow/stage_report.tcl) $(FLOW_COMMON)
	STAGE=9_route_detail $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/10_eco_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/10_eco.log

# A second round of hold repair on the first round's extracted wires
$(ECO_HOLD_DB): $(ECO_DB) $(call src,flow/eco_hold.tcl flow/stage_report.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/11_eco_hold.log

$(FINAL) $(FINAL_VIEWS) &: $(ECO_HOLD_DB) $(call src,flow/final.tcl flow/stage_report.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(GDS): $(BUILD_DIR)/final.def $(call src,flow/gds.py flow/settings.tcl)
	$(PYTHON) flow/gds.py $(BUILD_DIR)/final.def $@ 2>&1 | tee $(LOGS)/gds.log

# Hand-off views: GDS, abstract, Liberty at SS and FF (one session each), netlist, parasitics and constraints
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef .sdc)
views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(BUILD_DIR)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).sdc: $(BUILD_DIR)/final.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL) $(call src,flow/abstract.tcl flow/settings.tcl)
	@mkdir -p $(VIEWS_DIR)
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL) $(BUILD_DIR)/final.spef $(call src,flow/timing_model.tcl flow/settings.tcl constraints/func.sdc)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/timing_model_$*.log
