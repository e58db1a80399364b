# ===========================================================================
# case.mk : chain lists against the netlists for the scan bench
# ===========================================================================

TEST_CASES += scan-chains

scan_chains_inputs = $(ROOT)/tests/cases/scan-chains
scan_chains_check  = $(PYTHON) $(ROOT)/scripts/scan_chains.py --out $(TEST_DIR)/scan-chains/khe_scan_chains_pkg.sv
scan_chains_slice  = $(scan_chains_check) --slice-netlist $(scan_chains_inputs)/slice.v --slice-chains
scan_chains_top    = $(scan_chains_slice) $(scan_chains_inputs)/slice_chains.txt --top-netlist $(scan_chains_inputs)/top.v --top-chains

.PHONY: test-scan-chains
test-scan-chains:
	@$(call expect_pass,scan-chains-slice,$(scan_chains_slice) $(scan_chains_inputs)/slice_chains.txt)
	@$(call expect_pass,scan-chains-top,$(scan_chains_top) $(scan_chains_inputs)/top_chains.txt)

# Chain 1 names a flop that the netlist does not hold
	@$(call expect_fail,scan-chains-missing-flop,$(scan_chains_slice) $(scan_chains_inputs)/slice_missing_flop.txt,^FAIL scan_chains: slice chain 1: u_filter.pass_r is not in the netlist)
# Chain 1 names a reset synchronizer stage, a plain DFFHQN flop
	@$(call expect_fail,scan-chains-plain-flop,$(scan_chains_slice) $(scan_chains_inputs)/slice_plain_flop.txt,^FAIL scan_chains: .*u_reset_sync.stage_1 is a DFFHQNx1_ASAP7_75t_R$(comma) not a scan flop)
# One flop listed on both chains
	@$(call expect_fail,scan-chains-twice,$(scan_chains_slice) $(scan_chains_inputs)/slice_twice.txt,^FAIL scan_chains: slice chain 1: .* is listed twice)
# Chain 1 left out, so one scan flop is on no chain
	@$(call expect_fail,scan-chains-unlisted,$(scan_chains_slice) $(scan_chains_inputs)/slice_unlisted.txt,^FAIL scan_chains: slice: 1 scan flops are in no chain)
# Chain 1 ends at scan_out[0]
	@$(call expect_fail,scan-chains-wrong-end,$(scan_chains_slice) $(scan_chains_inputs)/slice_wrong_end.txt,^FAIL scan_chains: slice chain 1 ends at scan_out\[0\])
# Header of chain 0 gives three flops and two follow
	@$(call expect_fail,scan-chains-count,$(scan_chains_slice) $(scan_chains_inputs)/slice_count.txt,^FAIL scan_chains: .*chain 0 claims 3 flops and lists 2)
# Chains numbered 0 and 2
	@$(call expect_fail,scan-chains-gap,$(scan_chains_slice) $(scan_chains_inputs)/slice_gap.txt,^FAIL scan_chains: .*chain indices \[0$(comma) 2\] are not 0 to 1)
# Header of chain 0 without its scan output
	@$(call expect_fail,scan-chains-header,$(scan_chains_slice) $(scan_chains_inputs)/slice_header.txt,^FAIL scan_chains: .*unreadable chain header)
# Empty chain list
	@$(call expect_fail,scan-chains-empty,$(scan_chains_slice) $(scan_chains_inputs)/slice_empty.txt,^FAIL scan_chains: .*slice_empty.txt: no chains)
# Slice netlist that does not exist
	@$(call expect_fail,scan-chains-no-netlist,$(scan_chains_check) --slice-netlist $(scan_chains_inputs)/absent.v --slice-chains $(scan_chains_inputs)/slice_chains.txt,^FAIL scan_chains: .*No such file)
# Top chains 0 and 1 leave slice 0 from each other's scan output
	@$(call expect_fail,scan-chains-top-swapped,$(scan_chains_top) $(scan_chains_inputs)/top_swapped.txt,^FAIL scan_chains: top chain 0 leaves chain 1 of slice 0)
# Fabric chain numbered 3 with two slices, so slice 1 has one chain out
	@$(call expect_fail,scan-chains-top-short,$(scan_chains_top) $(scan_chains_inputs)/top_short.txt,^FAIL scan_chains: top has 4 chains)
