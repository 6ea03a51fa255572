# Four-pipe derivative (release 2.0): the RTL of release 1.1 with four cost pipes, built by the same flow in its own
# folder with the settings of derivatives/pipes4 (make pipes4-STAGE runs make STAGE with VARIANT=pipes4)

P4_DIR := build/pipes4
P4_RTL := $(P4_DIR)/rtl
P4_MAKE := $(MAKE) --no-print-directory VARIANT=pipes4

.PHONY: pipes4-rtl pipes4

pipes4-rtl: $(P4_RTL)/.patched

# The ECO 1 copy of the frozen RTL, copied again and patched to four pipes
$(P4_RTL)/.patched: $(ECO1_RTL)/.patched $(call src,derivatives/pipes4/rtl.patch)
	rm -rf $(P4_RTL)
	@mkdir -p $(P4_DIR)
	cp -r $(ECO1_RTL) $(P4_RTL)
	rm -f $(P4_RTL)/.patched
	patch -p1 -d $(P4_DIR) --no-backup-if-mismatch < derivatives/pipes4/rtl.patch
	touch $@

# Any flow stage or check of the derivative: make pipes4-synth, pipes4-place, pipes4-final, pipes4-ci-flow ...
ifeq ($(VARIANT),)
pipes4-%: pipes4-rtl
	$(P4_MAKE) $*
endif
