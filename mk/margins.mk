# ===========================================================================
# margins.mk : stage slack shifts and margin tables
# ===========================================================================

MARGIN_DIR = $(BUILD)/measure/margins

# $(call margin_args,LEVEL): the level's present run and the margins it used
margin_args = --level $(1) --stage-summary $($(1)_REPORTS)/stage_summary.rpt \
  --place-report $($(1)_REPORTS)/place_repair.rpt --signoff $($(1)_SIGNOFF_RUN) \
  --layout $($(1)_RESULTS)/6_final.def --margins flow/$(1)/stage_margins.mk \
  --json $(MARGIN_DIR)/$(1).json

.PHONY: stage-margins stage-margins-derive

# Shifts of the present runs against the margins that they used, and the
# record of both levels. The record is written even when a step fails.
stage-margins:
	mkdir -p $(MARGIN_DIR)
	@status=0; \
	$(foreach level,$(MEASURE_LEVELS),\
	  $(PYTHON) scripts/stage_margins.py $(call margin_args,$(level)) --run "$(MARGIN_RUN_$(level))" || status=1;) \
	$(PYTHON) scripts/margin_record.py --constraints constraints --out runs/stage_margins.rst \
	  $(foreach level,$(MEASURE_LEVELS),--level $(MARGIN_DIR)/$(level).json) || status=1; \
	exit $$status

# New margins from the present runs, written over the levels' settings.
# MARGIN_RUN_<level> names the run, as the settings file will say.
# MARGIN_ARGS_<level> gives the run's short name (--run-id X3) and may add
# the shifts of earlier runs that a margin must also cover
# (--worst SETTING=RUN:PS,RUN:PS). The script's status is that of the
# margins in effect, which the new ones replace, so only a missing settings
# file stops the step.
stage-margins-derive:
	mkdir -p $(MARGIN_DIR)
	$(foreach level,$(MEASURE_LEVELS),\
	  test -n "$(MARGIN_RUN_$(level))" || { echo "MARGIN_RUN_$(level) is not set"; exit 1; }; \
	  rm -f flow/$(level)/stage_margins.mk.new; \
	  $(PYTHON) scripts/stage_margins.py $(call margin_args,$(level)) --run "$(MARGIN_RUN_$(level))" \
	    $(MARGIN_ARGS_$(level)) --derive flow/$(level)/stage_margins.mk.new; \
	  mv flow/$(level)/stage_margins.mk.new flow/$(level)/stage_margins.mk || exit 1;)
