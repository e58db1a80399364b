# ===========================================================================
# sim.mk : poppy scan and reset simulations of the netlists
# ===========================================================================

SIM_DIR       ?= $(BUILD)/scan
SIM_THREADS   ?= 4
SIM_TIMEOUT_S ?= 600

# The kit's cell models are read where they lie. dff.v is left out, since it
# restates the flops of the sequential file for another simulator.
SIM_CELL_DIR     = $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_MODELS  = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v) $(SIM_CELL_DIR)/empty.v
SIM_MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# Netlists and chain lists
khe_slice_SCAN_NETLIST ?= $(khe_slice_RESULTS)/6_final.v
khe_slice_SCAN_CHAINS  ?= $(khe_slice_RESULTS)/scan_chains.txt
khe_top_SCAN_NETLIST   ?= $(khe_top_RESULTS)/6_final.v
khe_top_SCAN_CHAINS    ?= $(khe_top_RESULTS)/scan_chains.txt
khe_top_RESET_NETLIST  ?= $(khe_top_SCAN_NETLIST)

# ---------------------------------------------------------------------------
# Recipes
# ---------------------------------------------------------------------------

# $(call sim_run,TOP,LOG,PASS_LINE,FILES): four-state run without timing.
# The run passes only with exit code 0 and its closing PASS line.
define sim_run
	@test -x "$(SIM_EXE)" || { echo "simulator not found"; exit 1; }
	@status=0; \
	timeout $(SIM_TIMEOUT_S) $(SIM_EXE) sim $(4) --top $(1) -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2) 2>&1 || status=$$?; \
	grep -q "^$(3)" $(2) || status=1; \
	if [ $$status -eq 0 ]; then \
	  grep -E "^(FIGURE|$(3))" $(2); \
	else \
	  tail -n 60 $(2); echo "$(1) failed (exit $$status), log $(2)"; \
	fi; \
	exit $$status
endef

# $(call sim_netlist_check,FILE)
define sim_netlist_check
	@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
endef

# $(call sim_cells,OUT,NETLISTS): LVT and SLVT wrappers for the netlists
define sim_cells
	$(PYTHON) scripts/sim_cells.py --models $(SIM_CELL_MODELS) --netlists $(2) \
	  --sources $(SIM_MACRO_MODELS) --out $(1)
endef

# ---------------------------------------------------------------------------
# Scan shift and capture
# ---------------------------------------------------------------------------

.PHONY: khe_slice-scan-sim khe_top-scan-sim khe_top-reset-sim

khe_slice_SCAN_FILES = $(SIM_CELL_MODELS) $(SIM_DIR)/khe_slice/cells_vt.v $(SIM_MACRO_MODELS) \
                       $(khe_slice_SCAN_NETLIST) $(SIM_DIR)/khe_slice/khe_scan_chains_pkg.sv \
                       tb/scan/khe_scan_pkg.sv tb/scan/khe_slice_scan_tb.sv

khe_top_SCAN_FILES   = $(SIM_CELL_MODELS) $(SIM_DIR)/khe_top/cells_vt.v $(SIM_MACRO_MODELS) \
                       $(khe_slice_SCAN_NETLIST) $(khe_top_SCAN_NETLIST) $(SIM_DIR)/khe_top/khe_scan_chains_pkg.sv \
                       tb/scan/khe_scan_pkg.sv tb/scan/khe_top_scan_tb.sv

khe_slice-scan-sim:
	$(call sim_netlist_check,$(khe_slice_SCAN_NETLIST))
	mkdir -p $(SIM_DIR)/khe_slice
	$(call sim_cells,$(SIM_DIR)/khe_slice/cells_vt.v,$(khe_slice_SCAN_NETLIST))
	$(PYTHON) scripts/scan_chains.py --slice-chains $(khe_slice_SCAN_CHAINS) \
	  --slice-netlist $(khe_slice_SCAN_NETLIST) --out $(SIM_DIR)/khe_slice/khe_scan_chains_pkg.sv
	$(call sim_run,khe_slice_scan_tb,$(SIM_DIR)/khe_slice/scan_sim.log,SCAN PASS,$(khe_slice_SCAN_FILES))

khe_top-scan-sim:
	$(call sim_netlist_check,$(khe_slice_SCAN_NETLIST))
	$(call sim_netlist_check,$(khe_top_SCAN_NETLIST))
	mkdir -p $(SIM_DIR)/khe_top
	$(call sim_cells,$(SIM_DIR)/khe_top/cells_vt.v,$(khe_slice_SCAN_NETLIST) $(khe_top_SCAN_NETLIST))
	$(PYTHON) scripts/scan_chains.py --slice-chains $(khe_slice_SCAN_CHAINS) \
	  --slice-netlist $(khe_slice_SCAN_NETLIST) --top-chains $(khe_top_SCAN_CHAINS) \
	  --top-netlist $(khe_top_SCAN_NETLIST) --out $(SIM_DIR)/khe_top/khe_scan_chains_pkg.sv
	$(call sim_run,khe_top_scan_tb,$(SIM_DIR)/khe_top/scan_sim.log,SCAN PASS,$(khe_top_SCAN_FILES))

# ---------------------------------------------------------------------------
# Reset from unknown state
# ---------------------------------------------------------------------------

# The RTL needs the kit's models too, for the cells that its wrappers place
khe_top_RESET_RTL_FILES     = $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(RTL_FILES) tb/reset/khe_reset_tb.sv
khe_top_RESET_NETLIST_FILES = $(SIM_CELL_MODELS) $(SIM_DIR)/reset/cells_vt.v $(SIM_MACRO_MODELS) \
                              $(khe_slice_SCAN_NETLIST) $(khe_top_RESET_NETLIST) tb/reset/khe_reset_tb.sv

khe_top-reset-sim:
	mkdir -p $(SIM_DIR)/reset
	$(call sim_run,khe_reset_tb,$(SIM_DIR)/reset/rtl.log,RESET PASS,$(khe_top_RESET_RTL_FILES))
	$(call sim_netlist_check,$(khe_slice_SCAN_NETLIST))
	$(call sim_netlist_check,$(khe_top_RESET_NETLIST))
	$(call sim_cells,$(SIM_DIR)/reset/cells_vt.v,$(khe_slice_SCAN_NETLIST) $(khe_top_RESET_NETLIST))
	$(call sim_run,khe_reset_tb,$(SIM_DIR)/reset/netlist.log,RESET PASS,$(khe_top_RESET_NETLIST_FILES))

# ---------------------------------------------------------------------------
# Counters unit
# ---------------------------------------------------------------------------

# The bench preloads the totals by hierarchical name, so it runs on RTL only.
# KHE_COUNTERS_RTL can name a changed copy of the same files.
KHE_COUNTERS_RTL      ?= rtl/khe_clock_gate.sv rtl/khe_gated_register.sv rtl/khe_counters.sv \
                         rtl/khe_core_regs.sv
KHE_COUNTERS_SEED     ?= 1
KHE_COUNTERS_SIM_DIR  ?= $(SIM_DIR)/counters
khe_counters_SIM_FILES = $(SIM_CELL_MODELS) $(KHE_COUNTERS_RTL) tb/counters/khe_counters_tb.sv \
                         +seed=$(KHE_COUNTERS_SEED)

.PHONY: khe_counters-sim
khe_counters-sim:
	mkdir -p $(KHE_COUNTERS_SIM_DIR)
	$(call sim_run,khe_counters_tb,$(KHE_COUNTERS_SIM_DIR)/sim.log,COUNTERS PASS,$(khe_counters_SIM_FILES))

# ---------------------------------------------------------------------------
# Netlist of the placed top
# ---------------------------------------------------------------------------

# The flow leaves no netlist before the final stage, so one is written from
# the placed database for simulation ahead of routing
.PHONY: khe_top-place-netlist
khe_top-place-netlist: $(SIM_DIR)/khe_top/3_place.v

$(SIM_DIR)/khe_top/3_place.v: export NETLIST_ODB = $(khe_top_RESULTS)/3_place.odb
$(SIM_DIR)/khe_top/3_place.v: export NETLIST_OUT = $(SIM_DIR)/khe_top/3_place.v
$(SIM_DIR)/khe_top/3_place.v: $(khe_top_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	$(call layout_script,$(ROOT)/flow/scripts/write_netlist.tcl,$@.log)
