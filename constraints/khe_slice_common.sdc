# ===========================================================================
# khe_slice_common.sdc : slice constraints shared by all modes
# ===========================================================================

source [file join [file dirname [info script]] khe_common.sdc]

# ---------------------------------------------------------------------------
# Core clock interfaces
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Dispatch, register file and test inputs
set slice_inputs [get_ports {rst_n in_valid in_data out_credit cfg_* scan_en scan_mode scan_in}]
set_input_delay {*}$clk_arrival -max $interface_delay $slice_inputs
set_input_delay {*}$clk_arrival -min 0                $slice_inputs

# Credit, merge, status and test outputs
set slice_outputs [get_ports {in_credit out_valid out_data stat_* scan_out}]
set_output_delay {*}$clk_arrival -max $interface_delay $slice_outputs
set_output_delay {*}$clk_arrival -min 0                $slice_outputs
