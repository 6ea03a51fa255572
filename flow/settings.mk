# Flow settings for make

DESIGN := rate_estimator
BUILD_DIR := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := constraints/func.sdc constraints/scan_shift.sdc

YOSYS := TMPDIR=/tmp yosys
OPENROAD := openroad -no_splash -exit
export BUILD_DIR

# Source files enter the stage rules through stamps under the build folder, each rewritten only when its file's
# content changes, so that a stage is redone when an input's content changes and not when its date does
STAMPS := $(BUILD_DIR)/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
FLOW_COMMON := $(call src,flow/settings.tcl flow/open.tcl constraints/func.sdc)
