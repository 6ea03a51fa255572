# Sign-off of release 1.0 and of ECO 1

SIGNOFF_LOG := $(BUILD_DIR)/logs/signoff.log
ECO1_SIGNOFF_LOG = $(ECO1_DIR)/logs/signoff.log

.PHONY: signoff

# Sign off the release's final database and run the own checks on it, then build ECO 1 on that database and do the
# same for it, and fail at the end if anything failed
signoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds views
	@mkdir -p $(dir $(SIGNOFF_LOG)) $(dir $(ECO1_SIGNOFF_LOG))
	@failed=""; \
	signoff run signoff/$(DESIGN).toml 2>&1 | tee $(SIGNOFF_LOG) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks STAGE=final || failed="$$failed own-checks"; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	$(MAKE) --no-print-directory eco1 || failed="$$failed eco1"; \
	signoff run signoff/$(DESIGN)_eco1.toml 2>&1 | tee $(ECO1_SIGNOFF_LOG) || failed="$$failed eco1-signoff"; \
	$(MAKE) --no-print-directory eco1-own-checks || failed="$$failed eco1-own-checks"; \
	eco1_verdict=$$(tail -n 1 $(ECO1_SIGNOFF_LOG)); \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAILED:$$failed ($$verdict; $$eco1_verdict)"; exit 1; fi; \
	echo "MAKE SIGNOFF DONE: $$verdict, own checks passed; $$eco1_verdict, own checks passed"
