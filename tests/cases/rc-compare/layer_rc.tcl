# ===========================================================================
# layer_rc.tcl : layer values of the estimate
# ===========================================================================

set_layer_rc -layer M2 -resistance 0.0712 -capacitance 0.158
set_layer_rc -layer M3 -resistance 0.0498 -capacitance 0.151
set_layer_rc -layer M4 -resistance 0.0367 -capacitance 0.169
set_layer_rc -layer M5 -resistance 0.0312 -capacitance 0.157
