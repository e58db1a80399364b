# ===========================================================================
# ci.mk : continuous integration checks and their tally
# ===========================================================================

CI_DIR    = $(BUILD)/ci
CI_STATUS = $(CI_DIR)/status
CI_LOGS   = $(CI_DIR)/logs
CI_OUT    = $(CI_DIR)/signoff

# Sign-off checks of the sources, coverage among them since the RTL freeze
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

CI_SLICE_DEF  = $(khe_slice_RESULTS)/3_place.def
CI_TOP_SYNTH  = $(khe_top_DIR)/synth/khe_top.v

# CI stops the top at synthesis, so the reset run takes that netlist
CI_TOP_RESET_NETLIST = $(CI_TOP_SYNTH)

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# $(call ci_signoff,NAME,ARGUMENTS,SUFFIX): a sign-off run into its own folder.
# A partial or open verdict passes, because these runs leave checks out.
ci_signoff = signoff run signoff/$(1).toml $(2) -j $(NUM_CORES) --out $(CI_OUT)/$(1)$(3) && \
             grep -Eq '"verdict": *"(PASS|PARTIAL|OPEN)"' $(CI_OUT)/$(1)$(3)/report.json

# $(call ci_step,NAME): runs ci_command_NAME once every step named in
# ci_needs_NAME has passed, records the result and never stops make
ci_step = missing=; \
  for need in $(ci_needs_$(1)); do \
    grep -qx pass $(CI_STATUS)/$$need 2>/dev/null || missing="$$missing $$need"; \
  done; \
  start=$$(date +%s); \
  if [ -n "$$missing" ]; then \
    echo "FAIL  $(1)  not run, it needs$$missing"; \
    echo fail > $(CI_STATUS)/$(1); \
  elif ( $(ci_command_$(1)) ) > $(CI_LOGS)/$(1).log 2>&1; then \
    echo "PASS  $(1)  $$(( $$(date +%s) - start )) s"; \
    echo pass > $(CI_STATUS)/$(1); \
  else \
    echo "FAIL  $(1)  $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$(1).log"; \
    tail -n 25 $(CI_LOGS)/$(1).log | sed 's/^/      /'; \
    echo fail > $(CI_STATUS)/$(1); \
  fi

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

ci_command_lock             = signoff lock

ci_command_slice-function   = $(call ci_signoff,khe_slice,--only $(CI_FUNCTION_CHECKS),.function)
ci_command_top-function     = $(call ci_signoff,khe_top,--only $(CI_FUNCTION_CHECKS),.function)

ci_command_slice-place      = $(MAKE) --no-print-directory khe_slice-place

ci_needs_slice-equiv        = slice-place
ci_command_slice-equiv      = $(MAKE) --no-print-directory khe_slice-equiv

ci_needs_slice-final        = slice-place
ci_command_slice-final      = $(MAKE) --no-print-directory khe_slice-final

ci_needs_slice-scan         = slice-final
ci_command_slice-scan       = $(MAKE) --no-print-directory khe_slice-scan-sim
ci_command_counters         = $(MAKE) --no-print-directory khe_counters-sim

ci_command_tests            = $(MAKE) --no-print-directory tests

ci_needs_top-reset          = top-synth
ci_command_top-reset        = $(MAKE) --no-print-directory khe_top-reset-sim khe_top_RESET_NETLIST=$(CI_TOP_RESET_NETLIST)

ci_needs_top-synth          = slice-final
ci_command_top-synth        = $(MAKE) --no-print-directory khe_top-synth

ci_needs_slice-early        = slice-place
ci_command_slice-early      = $(call ci_signoff,khe_slice,--early $(CI_SLICE_DEF),.early)

ci_needs_top-early          = top-synth
ci_command_top-early        = $(call ci_signoff,khe_top,--early $(CI_TOP_SYNTH),.early)

ci_needs_slice-floorplan    = slice-place
ci_command_slice-floorplan  = $(PYTHON) scripts/check_floorplan.py --config flow/khe_slice/config.mk $(CI_SLICE_DEF)

ci_needs_slice-vt           = slice-place
ci_command_slice-vt         = $(PYTHON) scripts/vt_share.py $(CI_SLICE_DEF)

ci_needs_top-vt             = top-synth
ci_command_top-vt           = $(PYTHON) scripts/vt_share.py $(CI_TOP_SYNTH)

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	@rm -rf $(CI_STATUS) $(CI_LOGS) $(CI_OUT)
	@mkdir -p $(CI_STATUS) $(CI_LOGS) $(CI_OUT)
	@$(call ci_step,lock)
	@$(call ci_step,tests)
	@$(call ci_step,slice-function)
	@$(call ci_step,top-function)
	@$(call ci_step,counters)
	@$(call ci_step,slice-place)
	@$(call ci_step,slice-equiv)
	@$(call ci_step,slice-final)
	@$(call ci_step,slice-scan)
	@$(call ci_step,top-synth)
	@$(call ci_step,top-reset)
	@$(call ci_step,slice-early)
	@$(call ci_step,top-early)
	@$(call ci_step,slice-floorplan)
	@$(call ci_step,slice-vt)
	@$(call ci_step,top-vt)
	@passed=$$(grep -lx pass $(CI_STATUS)/* | wc -l); \
	failed=$$(grep -lx fail $(CI_STATUS)/* | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
