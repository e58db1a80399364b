# ===========================================================================
# case.mk : flat session stops on drivers without parasitics
# ===========================================================================

TEST_CASES += flat-annotation

FLAT_ANNOTATION_CASE = $(ROOT)/tests/cases/flat-annotation
FLAT_ANNOTATION_OUT  = $(TEST_DIR)/flat-annotation
FLAT_ANNOTATION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
FLAT_ANNOTATION_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                       $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# $(call flat_annotation_session,NAME,TOP,NETLISTS,TOP_SPEF,BLOCKS,BLOCK_SPEF):
# the session of make measure-flat at the slow corner
flat_annotation_session = rm -rf $(FLAT_ANNOTATION_OUT)/$(1) && mkdir -p $(FLAT_ANNOTATION_OUT)/$(1) && \
  FLAT_CORNER=slow FLAT_OUT=$(FLAT_ANNOTATION_OUT)/$(1) FLAT_TOP=$(2) \
  FLAT_LEFS="$(FLAT_ANNOTATION_LEFS)" FLAT_LIBS="$(FLAT_ANNOTATION_LIBS)" \
  FLAT_NETLISTS="$(addprefix $(FLAT_ANNOTATION_CASE)/,$(3))" FLAT_TOP_SPEF=$(FLAT_ANNOTATION_CASE)/$(4) \
  FLAT_BLOCKS=$(if $(5),$(FLAT_ANNOTATION_CASE)/$(5)) FLAT_BLOCK_SPEF=$(if $(6),$(FLAT_ANNOTATION_CASE)/$(6)) \
  FLAT_SDC=$(FLAT_ANNOTATION_CASE)/$(2).sdc \
  $(MAKE) --no-print-directory measure-flat-session NUM_CORES=1

# $(call flat_annotation_level,SPEF): the four cells as a level alone
flat_annotation_level = $(call flat_annotation_session,$(1),annotation_case,annotation_case.v,$(1).spef,,)

# $(call flat_annotation_block,BLOCK_SPEF): the top with one block instance,
# whose nets come from the block's own SPEF
flat_annotation_block = $(call flat_annotation_session,$(1),annotation_top,annotation_block.v annotation_top.v,top.spef,blocks.txt,$(1).spef)

.PHONY: test-flat-annotation
test-flat-annotation:
	@$(call expect_pass,flat-annotation-good,$(call flat_annotation_level,good) && \
	  grep -qx "unannotated_unloaded 1" $(FLAT_ANNOTATION_OUT)/good/slow_summary.txt)
	@$(call expect_pass,flat-annotation-block-good,$(call flat_annotation_block,block_good) && \
	  grep -qx "blocks 1" $(FLAT_ANNOTATION_OUT)/block_good/slow_summary.txt)
# loaded net between buffer and register missing from the SPEF
	@$(call expect_fail,flat-annotation-missing-net,$(call flat_annotation_level,missing_net),1 drivers with loads have no parasitics and 0 have them only in part$(comma) for example: input_buffer/Y)
# input port net missing from the SPEF
	@$(call expect_fail,flat-annotation-missing-port,$(call flat_annotation_level,missing_port),1 drivers with loads have no parasitics and 0 have them only in part$(comma) for example: data_in)
# register output net that reaches one of its two loads
	@$(call expect_fail,flat-annotation-partial,$(call flat_annotation_level,partial),0 drivers with loads have no parasitics and 1 have them only in part$(comma) for example: capture_register/QN)
# net inside the block missing from the block SPEF
	@$(call expect_fail,flat-annotation-block-missing-net,$(call flat_annotation_block,block_missing_net),1 drivers with loads have no parasitics and 0 have them only in part$(comma) for example: slice_0/block_register/QN)
