# Flow settings for make

# VARIANT selects a derivative's settings (derivatives/VARIANT/settings.mk); empty builds release 1.0
VARIANT ?=
ifeq ($(VARIANT),)
DESIGN := rate_estimator
BUILD_DIR := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SETTINGS :=
FINAL_INPUT :=
else
include derivatives/$(VARIANT)/settings.mk
endif
CONSTRAINTS := constraints/func.sdc constraints/scan_shift.sdc

YOSYS := TMPDIR=/tmp yosys
OPENROAD := openroad -no_splash -exit
# Every session that routes in detail, and every whole sign-off run, holds this lock, so that two builds side by side
# (make signoff) never run two of them at once: a detailed or ECO route took up to 29 GB in r24 and a whole sign-off
# run of the derivative 23 GB, of the machine's 47 GB
HEAVY_LOCK := flock build/heavy.lock
export BUILD_DIR FLOW_SETTINGS FINAL_INPUT

# Source files enter the stage rules through stamps under the build folder, each rewritten only when its file's
# content changes, so that a stage is redone when an input's content changes and not when its date does
STAMPS := $(BUILD_DIR)/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
# A derivative lists the scripts that its settings name in FLOW_SCRIPTS (read by every stage) or in HOOKS_STAGE (read
# by one stage, e.g. HOOKS_7_cts), so that the stages that read them are redone when they change
FLOW_SCRIPTS ?=
FLOW_COMMON := $(call src,flow/settings.tcl flow/open.tcl constraints/func.sdc $(FLOW_SETTINGS) $(FLOW_SCRIPTS))
