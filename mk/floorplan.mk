# ===========================================================================
# floorplan.mk : floorplan check of each routed level
# ===========================================================================

FLOORPLAN_CHECK_DIR = $(BUILD)/floorplan_check
FLOORPLAN_LEVELS    = khe_slice khe_top

.PHONY: check-floorplan $(addsuffix -floorplan-check,$(FLOORPLAN_LEVELS))

check-floorplan:
	@status=0; \
	for level in $(FLOORPLAN_LEVELS); do \
	  $(MAKE) --no-print-directory $$level-floorplan-check || { echo "FAIL  $$level-floorplan-check"; status=1; }; \
	done; \
	exit $$status

# $(1) level name. The routed layout is held to the floorplan targets, and
# utilization to its target on the floorplan stage, since repair and the
# clock tree add cells after it. The flow keeps that stage as a database
# only, so its DEF is written here first.
define floorplan_check_rules

$(1)-floorplan-check:
	mkdir -p $(FLOORPLAN_CHECK_DIR)
	rm -f $(FLOORPLAN_CHECK_DIR)/$(1)_2_floorplan.def $(FLOORPLAN_CHECK_DIR)/$(1).rpt
	@test -f $$($(1)_RESULTS)/6_final.def || { echo "FAIL $(1): no routed DEF $$($(1)_RESULTS)/6_final.def"; exit 1; }
	$(MAKE) --no-print-directory layout-def DEF_ODB=$$($(1)_RESULTS)/2_floorplan.odb \
	  DEF_OUT=$(FLOORPLAN_CHECK_DIR)/$(1)_2_floorplan.def
	@$(PYTHON) scripts/check_floorplan.py --config flow/$(1)/config.mk \
	  --floorplan-def $(FLOORPLAN_CHECK_DIR)/$(1)_2_floorplan.def \
	  $(foreach block,$($(1)_BLOCKS),--lef $(call block_view,$(block),.lef)) \
	  $$($(1)_RESULTS)/6_final.def > $(FLOORPLAN_CHECK_DIR)/$(1).rpt 2>&1; status=$$$$?; \
	  cat $(FLOORPLAN_CHECK_DIR)/$(1).rpt; exit $$$$status

endef

$(foreach level,$(FLOORPLAN_LEVELS),$(eval $(call floorplan_check_rules,$(level))))
