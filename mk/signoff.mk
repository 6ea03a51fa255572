# Sign-off of release 2.0: release 1.0, ECO 1 (release 1.1) and the four-pipe derivative

SIGNOFF_LOG := $(BUILD_DIR)/logs/signoff.log
ECO1_SIGNOFF_LOG = $(ECO1_DIR)/logs/signoff.log
RELEASE_LOGS := build/logs

.PHONY: signoff signoff-release

# Build and sign off release 1.0 and then ECO 1 on its database in one make, and the four-pipe derivative in another,
# side by side. Each flow session runs 8 threads, and every session that routes in detail and every whole sign-off run
# holds one lock (HEAVY_LOCK), so that only those wait for each other. The patched RTL copies are made first, since
# both builds read them. Memory in use is logged every 20 s. The last line gives the three verdicts.
signoff:
	@mkdir -p $(RELEASE_LOGS)
	$(MAKE) --no-print-directory eco1-rtl pipes4-rtl
	@scripts/memory_log.sh $(RELEASE_LOGS)/memory.tsv & sampler=$$!; trap "kill $$sampler 2>/dev/null" EXIT; \
	start=$$(date +%s); \
	echo "signoff: release 1.0 and ECO 1 in $(RELEASE_LOGS)/signoff-release.log, derivative in $(RELEASE_LOGS)/signoff-pipes4.log"; \
	( $(MAKE) --no-print-directory signoff-release > $(RELEASE_LOGS)/signoff-release.log 2>&1; \
	  echo $$? > $(RELEASE_LOGS)/signoff-release.status ) & release=$$!; \
	( $(MAKE) --no-print-directory signoff-pipes4 > $(RELEASE_LOGS)/signoff-pipes4.log 2>&1; \
	  echo $$? > $(RELEASE_LOGS)/signoff-pipes4.status ) & pipes4=$$!; \
	wait $$release; wait $$pipes4; kill $$sampler; \
	peak=$$(awk 'NR > 1 && $$2 > peak {peak = $$2} END {printf "%.1f", peak / 1024}' $(RELEASE_LOGS)/memory.tsv); \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	verdict() { if [ -s "$$1" ]; then tail -n 1 "$$1"; else echo "no verdict in $$1"; fi; }; \
	status() { if [ "$$(cat $(RELEASE_LOGS)/signoff-$$1.status 2>/dev/null)" = 0 ]; then echo passed; else echo failed; fi; }; \
	tail -n 1 $(RELEASE_LOGS)/signoff-release.log; tail -n 1 $(RELEASE_LOGS)/signoff-pipes4.log; \
	line="$$(verdict $(SIGNOFF_LOG)); $$(verdict $(ECO1_SIGNOFF_LOG)); $$(verdict $(P4_SIGNOFF_LOG)); release 1.0 and 1.1 own checks $$(status release), derivative own checks $$(status pipes4); $$minutes min, peak memory $$peak GB"; \
	if [ "$$(status release)" = passed ] && [ "$$(status pipes4)" = passed ]; then \
	  echo "MAKE SIGNOFF DONE: $$line"; else echo "MAKE SIGNOFF FAILED: $$line"; exit 1; fi

# Sign off the release's final database and run the own checks on it, then build ECO 1 on that database and do the
# same for it, and fail at the end if anything failed
signoff-release: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds views
	@mkdir -p $(dir $(SIGNOFF_LOG)) $(dir $(ECO1_SIGNOFF_LOG))
	@failed=""; \
	$(HEAVY_LOCK) signoff run signoff/$(DESIGN).toml 2>&1 | tee $(SIGNOFF_LOG) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks STAGE=final || failed="$$failed own-checks"; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	$(MAKE) --no-print-directory eco1 || failed="$$failed eco1"; \
	$(HEAVY_LOCK) signoff run signoff/$(DESIGN)_eco1.toml 2>&1 | tee $(ECO1_SIGNOFF_LOG) || failed="$$failed eco1-signoff"; \
	$(MAKE) --no-print-directory eco1-own-checks || failed="$$failed eco1-own-checks"; \
	eco1_verdict=$$(tail -n 1 $(ECO1_SIGNOFF_LOG)); \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF-RELEASE FAILED:$$failed ($$verdict; $$eco1_verdict)"; exit 1; fi; \
	echo "MAKE SIGNOFF-RELEASE DONE: $$verdict, own checks passed; $$eco1_verdict, own checks passed"
