# Release 2.1 (the four-pipe design in the outline and pins of release 1.1): make settings, read by flow/settings.mk
# when VARIANT=compact (make compact-STAGE sets it). The RTL and its design file are those of release 2.0.

DESIGN := rate_estimator_pipes4_compact
BUILD_DIR := build/compact
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('derivatives/pipes4/design.json'))['files']))")
FLOW_SETTINGS := derivatives/compact/settings.tcl
FLOW_SCRIPTS := derivatives/compact/pins.tcl
HOOKS_7_cts := derivatives/compact/macro_clocks.tcl
# The final stage reads the setup ECO, a third ECO round after the two of release 1.0 (flow/eco_setup.tcl)
FINAL_INPUT := 12_eco_setup

# Pictures in runs/ beside those of releases 1.0 and 2.0, with each cost pipe in a colour of its own
PICTURE_PREFIX := compact-
PICTURE_ARGS := pipes
