# Formal proofs

FORMAL_DIR := build/formal
PROOF_TIME_LIMIT ?= 1800
REFRESH_SELECT_DIR := $(FORMAL_DIR)/refresh_select
REFRESH_SELECT_TESTS := tests/formal/refresh_select
REFRESH_SELECT_UNITS := rate_estimator_pkg.sv clock_gate.sv commit_unit.sv copy_engine.sv
REFRESH_SELECT_TOOLS := sby yosys yosys-smtbmc yices-smt2 yosys-abc timeout patch

# Report a failure and stop
refresh_select_fail = { echo "REFRESH SELECT FAILED: $(1)"; exit 1; }

# Print the summary lines of an SBY run, and every 50th frame of a bounded check
sby_summary = sed -u -n -e 's/^SBY .*\] summary: /  /p' -e 's/^SBY .*\] DONE /  DONE /p' \
  -e 's/^SBY .*\] engine_0: \([0-9]*[05]0\) + : .*/  frame \1/p'

# Print the result of an SBY work folder, or nothing if the run left none
sby_result = cut -d ' ' -f 1 $(1)/status 2> /dev/null

.PHONY: prove-refresh-select

# Prove that the refresh_issue select of the ECO 1 copy engine never matters, on copies of the units with probe
# outputs, and check that the same setup refutes a false claim with a trace from reset
prove-refresh-select: eco1-rtl
	@for tool in $(REFRESH_SELECT_TOOLS); do \
	  command -v $$tool > /dev/null || $(call refresh_select_fail,$$tool not found); \
	done

	@echo "Copying the ECO 1 units to $(REFRESH_SELECT_DIR)"
	@rm -rf $(REFRESH_SELECT_DIR)
	@mkdir -p $(REFRESH_SELECT_DIR)/rtl
	@cp $(addprefix $(ECO1_RTL)/,$(REFRESH_SELECT_UNITS)) $(REFRESH_SELECT_DIR)/rtl \
	  || $(call refresh_select_fail,ECO 1 units not copied)
	@patch -p1 --fuzz=0 -d $(REFRESH_SELECT_DIR) --no-backup-if-mismatch < $(REFRESH_SELECT_TESTS)/probe.patch \
	  || $(call refresh_select_fail,probe patch does not apply)
	@cp $(REFRESH_SELECT_TESTS)/*.sv $(REFRESH_SELECT_TESTS)/refresh_select.sby $(REFRESH_SELECT_DIR)

	@echo "Proving the claim by k-induction (smtbmc, depth 12)"
	@(cd $(REFRESH_SELECT_DIR) && timeout $(PROOF_TIME_LIMIT) sby -f -d proof refresh_select.sby proof) \
	  | $(sby_summary); \
	result=$$($(call sby_result,$(REFRESH_SELECT_DIR)/proof)); \
	echo "Proof: $${result:-no result within $(PROOF_TIME_LIMIT) s}"; \
	[ "$$result" = PASS ] \
	  || $(call refresh_select_fail,proof ended $${result:-without a result} (see $(REFRESH_SELECT_DIR)/proof/logfile.txt))

	@echo "Checking that a false claim is refuted from reset (ABC bmc3, depth 400)"
	@(cd $(REFRESH_SELECT_DIR) && timeout $(PROOF_TIME_LIMIT) sby -f -d false_claim refresh_select.sby false_claim) \
	  | $(sby_summary); \
	result=$$($(call sby_result,$(REFRESH_SELECT_DIR)/false_claim)); \
	echo "False claim: $${result:-no result within $(PROOF_TIME_LIMIT) s}"; \
	[ "$$result" = FAIL ] \
	  || $(call refresh_select_fail,false claim ended $${result:-without a result} (see $(REFRESH_SELECT_DIR)/false_claim/logfile.txt))

	@echo "REFRESH SELECT PROVED"
