# ===========================================================================
# case.mk : hand-off manifest on placeholder views
# ===========================================================================

TEST_CASES += handoff-manifest

HANDOFF_MANIFEST_CASE = $(ROOT)/tests/cases/handoff-manifest
HANDOFF_MANIFEST_OUT  = $(TEST_DIR)/handoff-manifest

# $(call handoff_manifest_views,VARIANT): a hand-off folder holding one
# small file for each name that the good sources list
handoff_manifest_views = rm -rf $(HANDOFF_MANIFEST_OUT)/$(1) && mkdir -p $(HANDOFF_MANIFEST_OUT)/$(1)/handoff && \
  cut -f1 $(HANDOFF_MANIFEST_CASE)/good/sources.tsv | while read name; do \
    mkdir -p $(HANDOFF_MANIFEST_OUT)/$(1)/handoff/$$(dirname $$name) && \
    echo "$$name" > $(HANDOFF_MANIFEST_OUT)/$(1)/handoff/$$name; done

# $(call handoff_manifest_run,VARIANT,REPOSITORY): the manifest step of make
# handoff-manifest. Git takes no optional lock, so the index of the
# repository is never written.
handoff_manifest_run = GIT_OPTIONAL_LOCKS=0 GIT_CEILING_DIRECTORIES=$(TEST_DIR) \
  $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_MANIFEST_OUT)/$(1)/handoff \
  --sources $(or $(wildcard $(HANDOFF_MANIFEST_CASE)/$(1)/sources.tsv),$(HANDOFF_MANIFEST_CASE)/good/sources.tsv) --repository $(2) --levels khe_slice khe_top \
  --out $(HANDOFF_MANIFEST_OUT)/$(1)/manifest.json

handoff_manifest_check = $(call handoff_manifest_views,$(1)) && $(call handoff_manifest_run,$(1),$(ROOT))

.PHONY: test-handoff-manifest
test-handoff-manifest:
	@$(call expect_pass,handoff-manifest-good,$(call handoff_manifest_check,good) && \
	  grep -q '"file": "khe_top/khe_top_capture.sdc"' $(HANDOFF_MANIFEST_OUT)/good/manifest.json)
# sources without the top capture constraints
	@$(call expect_fail,handoff-manifest-missing-view,$(call handoff_manifest_check,missing-view),handoff_manifest: the hand-off lacks khe_top/khe_top_capture\.sdc)
# a listed view that is empty
	@$(call expect_fail,handoff-manifest-empty-view,$(call handoff_manifest_views,empty-view) && \
	  : > $(HANDOFF_MANIFEST_OUT)/empty-view/handoff/khe_top/khe_top_test.sdc && \
	  $(call handoff_manifest_run,empty-view,$(ROOT)),handoff_manifest: .*khe_top/khe_top_test\.sdc is missing or empty)
# the typical Liberty of the slice listed twice
	@$(call expect_fail,handoff-manifest-listed-twice,$(call handoff_manifest_check,listed-twice),handoff_manifest: khe_slice/khe_slice_typ\.lib is listed twice)
# a line without its run
	@$(call expect_fail,handoff-manifest-short-line,$(call handoff_manifest_check,short-line),handoff_manifest: .*sources\.tsv:11 is not file$(comma) source and run)
# a repository folder that git does not know
	@$(call expect_fail,handoff-manifest-no-repository,$(call handoff_manifest_views,no-repository) && \
	  mkdir -p $(HANDOFF_MANIFEST_OUT)/no-repository/checkout && \
	  $(call handoff_manifest_run,no-repository,$(HANDOFF_MANIFEST_OUT)/no-repository/checkout),handoff_manifest: git status --porcelain failed)
