# ===========================================================================
# case.mk : trace of SRAM read data to capturing registers
# ===========================================================================

TEST_CASES += xcapture

xcapture_inputs = $(ROOT)/tests/cases/xcapture
xcapture_check  = $(PYTHON) $(ROOT)/scripts/sram_xcapture.py \
                  --report $(TEST_DIR)/xcapture/khe_slice.rpt --list $(TEST_DIR)/xcapture/khe_slice.list
xcapture_cells  = $(xcapture_check) --liberty $(xcapture_inputs)/cells.lib --netlist
xcapture_held   = --constant scan_mode=1 --constant scan_en=0 --max-registers 0
xcapture_report = $(TEST_DIR)/xcapture/khe_slice.rpt

.PHONY: test-xcapture
test-xcapture:
	@mkdir -p $(TEST_DIR)/xcapture
	@$(call expect_pass,xcapture,$(xcapture_cells) $(xcapture_inputs)/slice.v && grep -Fqx "u_visited_set.hit_q[0]\$$_DFF_P_" $(TEST_DIR)/xcapture/khe_slice.list)
# Read data replaced by test data through an AO22 and a NAND mux in scan mode
	@$(call expect_pass,xcapture-test-mux,$(xcapture_cells) $(xcapture_inputs)/slice_test_mux.v $(xcapture_held) \
	  && grep -Fqx "Pins where a held or tied constant stopped the trace: 2" $(xcapture_report) \
	  && grep -Fqx "Registers reached without the held constants: 2" $(xcapture_report))
# Read data on a scan input, blocked while scan_en is held low
	@$(call expect_pass,xcapture-scan-in-held,$(xcapture_cells) $(xcapture_inputs)/slice_scan_in.v --constant scan_en=0 --max-registers 0)
# Same flop counted when nothing is held
	@$(call expect_pass,xcapture-scan-in-counted,$(xcapture_cells) $(xcapture_inputs)/slice_scan_in.v \
	  && grep -Fqx "u_frontier_fifo.valid_q\$$_DFF_P_" $(TEST_DIR)/xcapture/khe_slice.list)

# Netlist that does not exist
	@$(call expect_fail,xcapture-no-netlist,$(xcapture_cells) $(xcapture_inputs)/absent.v,^FAIL sram_xcapture: .*absent.v does not exist)
# Netlist cut inside a net name
	@$(call expect_fail,xcapture-cut,$(xcapture_cells) $(xcapture_inputs)/slice_cut.v,^FAIL sram_xcapture: .*the file ends inside a statement)
# Netlist cut after its last instance, before endmodule
	@$(call expect_fail,xcapture-no-end,$(xcapture_cells) $(xcapture_inputs)/slice_no_end.v,^FAIL sram_xcapture: .*so it is cut short)
# Buffer whose cell the Liberty does not define
	@$(call expect_fail,xcapture-unknown-cell,$(xcapture_cells) $(xcapture_inputs)/slice_unknown_cell.v,^FAIL sram_xcapture: 1 cell types .*no Liberty definition: BUFx2_ASAP7_75t_R)
# Read data on input ports and no SRAM instance
	@$(call expect_fail,xcapture-no-sram,$(xcapture_cells) $(xcapture_inputs)/slice_no_sram.v,^FAIL sram_xcapture: no SRAM instance)
# SRAM read data reaching an output port only
	@$(call expect_fail,xcapture-unread,$(xcapture_cells) $(xcapture_inputs)/slice_unread.v,^FAIL sram_xcapture: no register is reached)
# 32-bit wire on the 64-bit read bus
	@$(call expect_fail,xcapture-width,$(xcapture_cells) $(xcapture_inputs)/slice_width.v,^FAIL sram_xcapture: .*pin rd_out .* has 32 bits connected)
# SRAM Liberty without its read group
	@$(call expect_fail,xcapture-no-read-group,$(xcapture_check) --liberty $(xcapture_inputs)/cells_no_read.lib --netlist $(xcapture_inputs)/slice.v,^FAIL sram_xcapture: the Liberty of fakeram_256x64 marks no output as read data)
# Liberty cut inside the SRAM cell
	@$(call expect_fail,xcapture-cut-liberty,$(xcapture_check) --liberty $(xcapture_inputs)/cells_cut.lib --netlist $(xcapture_inputs)/slice.v,^FAIL sram_xcapture: .*ends inside the group cell \(fakeram_256x64\))
# No Liberty given
	@$(call expect_fail,xcapture-no-liberty,$(xcapture_check) --netlist $(xcapture_inputs)/slice.v,^FAIL sram_xcapture: no Liberty file given)
# Slice netlist checked as the top
	@$(call expect_fail,xcapture-other-module,$(xcapture_cells) $(xcapture_inputs)/slice.v --top khe_top,^FAIL sram_xcapture: .*holds module khe_slice$(comma) not khe_top)
# Netlist cut after a pin connection and its comma
	@$(call expect_fail,xcapture-cut-comma,$(xcapture_cells) $(xcapture_inputs)/slice_cut_comma.v,^FAIL sram_xcapture: .*the file ends inside a statement)
# Test-data select tied to functional mode
	@$(call expect_fail,xcapture-select-tied,$(xcapture_cells) $(xcapture_inputs)/slice_test_tied.v $(xcapture_held),^FAIL sram_xcapture: registers that can capture unknown SRAM read data with scan_mode=1 scan_en=0 held: 2$(comma) limit 0)
# Constant on a port that the slice does not have
	@$(call expect_fail,xcapture-constant-no-port,$(xcapture_cells) $(xcapture_inputs)/slice_test_mux.v --constant scan_mdoe=1,^FAIL sram_xcapture: --constant names scan_mdoe$(comma) which is not a port of khe_slice)
# Constant without a value
	@$(call expect_fail,xcapture-constant-format,$(xcapture_cells) $(xcapture_inputs)/slice_test_mux.v --constant scan_mode,^FAIL sram_xcapture: --constant scan_mode is not PORT=0 or PORT=1)
# Read data on a scan input with scan_en free
	@$(call expect_fail,xcapture-scan-in-free,$(xcapture_cells) $(xcapture_inputs)/slice_scan_in.v --max-registers 0,^FAIL sram_xcapture: registers that can capture unknown SRAM read data with no constant held: 1$(comma) limit 0)
# Cell function that does not close
	@$(call expect_fail,xcapture-bad-function,$(xcapture_check) --liberty $(xcapture_inputs)/cells.lib --liberty $(xcapture_inputs)/cells_bad_function.lib --netlist $(xcapture_inputs)/slice.v,^FAIL sram_xcapture: INVx1_ASAP7_75t_R/Y: the function .* lacks a)
