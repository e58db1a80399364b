# ===========================================================================
# case.mk : plain block names for the flat session
# ===========================================================================

TEST_CASES += flat-inputs

FLAT_INPUTS_CASE = $(ROOT)/tests/cases/flat-inputs
FLAT_INPUTS_OUT  = $(TEST_DIR)/flat-inputs

flat_inputs_file = $(or $(wildcard $(FLAT_INPUTS_CASE)/$(1)/$(2)),$(FLAT_INPUTS_CASE)/good/$(2))

# $(call flat_inputs_check,VARIANT): the renaming step of make measure-flat
flat_inputs_check = rm -rf $(FLAT_INPUTS_OUT)/$(1) && \
  $(PYTHON) scripts/flat_inputs.py --master khe_slice --netlist $(call flat_inputs_file,$(1),6_final.v) \
  --spef $(call flat_inputs_file,$(1),6_final.spef) --out $(FLAT_INPUTS_OUT)/$(1)

.PHONY: test-flat-inputs
test-flat-inputs:
	@$(call expect_pass,flat-inputs-good,$(call flat_inputs_check,good) && \
	  printf "u_slices_0__u_slice\nu_slices_1__u_slice\n" | cmp -s - $(FLAT_INPUTS_OUT)/good/blocks.txt && \
	  test "$$(grep -c "u_slices_[01]__u_slice:" $(FLAT_INPUTS_OUT)/good/6_final.spef)" = 6)
# netlist whose slices are of another master
	@$(call expect_fail,flat-inputs-no-instance,$(call flat_inputs_check,no-instance),FAIL flat_inputs: .*6_final\.v has no instance of khe_slice)
# escaped and plain instance names that plain to one name
	@$(call expect_fail,flat-inputs-same-plain-name,$(call flat_inputs_check,same-plain-name),FAIL flat_inputs: two instances of khe_slice get the same plain name)
# parasitics that spell the instance names without SPEF escapes
	@$(call expect_fail,flat-inputs-spef-without-instance,$(call flat_inputs_check,spef-without-instance),FAIL flat_inputs: .*6_final\.spef never names an instance of khe_slice)
# parasitics file missing
	@$(call expect_fail,flat-inputs-missing-spef,rm -rf $(FLAT_INPUTS_OUT)/missing-spef && \
	  $(PYTHON) scripts/flat_inputs.py --master khe_slice --netlist $(FLAT_INPUTS_CASE)/good/6_final.v \
	  --spef $(FLAT_INPUTS_OUT)/missing-spef/6_final.spef --out $(FLAT_INPUTS_OUT)/missing-spef,FAIL flat_inputs: .*missing-spef/6_final\.spef does not exist)
