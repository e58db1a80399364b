# ===========================================================================
# case.mk : top timing with block views on a small database
# ===========================================================================

TEST_CASES += flat-view

FLAT_VIEW_CASE = $(ROOT)/tests/cases/flat-view
FLAT_VIEW_OUT  = $(TEST_DIR)/flat-view

# The four-cell netlist, its parasitics and constraints are those of the
# annotation case. Its register stands in for the block.
FLAT_VIEW_INPUTS = $(ROOT)/tests/cases/flat-annotation
FLAT_VIEW_LIBS_CASE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: flat-view-database
flat-view-database:
	$(call layout_script,$(FLAT_VIEW_CASE)/write_database.tcl,$(FLAT_VIEW_OUT)/database.log)

# $(call flat_view_case_session,NAME,BLOCK,DATABASE): the view session of make
# measure-flat at the slow corner
flat_view_case_session = rm -rf $(FLAT_VIEW_OUT)/$(1) && mkdir -p $(FLAT_VIEW_OUT)/$(1) && \
  FLAT_CORNER=slow FLAT_OUT=$(FLAT_VIEW_OUT)/$(1) FLAT_VIEW_BLOCK=$(2) FLAT_VIEW_DB=$(3) \
  FLAT_VIEW_SPEF=$(FLAT_VIEW_INPUTS)/good.spef FLAT_VIEW_LIBS="$(FLAT_VIEW_LIBS_CASE)" \
  FLAT_SDC=$(FLAT_VIEW_INPUTS)/annotation_case.sdc \
  $(MAKE) --no-print-directory measure-flat-view-session NUM_CORES=1

FLAT_VIEW_DATABASE = $(FLAT_VIEW_OUT)/annotation_case.odb

.PHONY: test-flat-view
test-flat-view:
	@$(call expect_pass,flat-view-database,mkdir -p $(FLAT_VIEW_OUT) && \
	  VIEW_CASE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	  VIEW_CASE_LIBS="$(FLAT_VIEW_LIBS_CASE)" VIEW_CASE_NETLIST=$(FLAT_VIEW_INPUTS)/annotation_case.v \
	  VIEW_CASE_DB=$(FLAT_VIEW_DATABASE) $(MAKE) --no-print-directory flat-view-database NUM_CORES=1)
	@$(call expect_pass,flat-view-good,$(call flat_view_case_session,good,DFFHQNx1_ASAP7_75t_R,$(FLAT_VIEW_DATABASE)) && \
	  grep -qx "blocks 1" $(FLAT_VIEW_OUT)/good/slow_view_summary.txt && \
	  grep -q capture_register/D $(FLAT_VIEW_OUT)/good/slow_view_into_setup.json)
# block master that the database does not hold
	@$(call expect_fail,flat-view-no-block,$(call flat_view_case_session,no-block,khe_slice,$(FLAT_VIEW_DATABASE)),The top holds no instance of khe_slice)
# database that does not exist
	@$(call expect_fail,flat-view-missing-database,$(call flat_view_case_session,missing-database,DFFHQNx1_ASAP7_75t_R,$(FLAT_VIEW_OUT)/missing.odb),FLAT_VIEW_DB names .*missing\.odb.$(comma) which does not exist)
