# Four-pipe derivative: make settings, read by flow/settings.mk when VARIANT=pipes4 (make pipes4-STAGE sets it)

DESIGN := rate_estimator_pipes4
BUILD_DIR := build/pipes4
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('derivatives/pipes4/design.json'))['files']))")
FLOW_SETTINGS := derivatives/pipes4/settings.tcl
# The final stage reads the setup ECO, a third ECO round after the two of release 1.0 (flow/eco_setup.tcl)
FINAL_INPUT := 12_eco_setup

# Pictures in runs/ beside those of release 1.0, with each cost pipe in a colour of its own
PICTURE_PREFIX := pipes4-
PICTURE_ARGS := pipes
