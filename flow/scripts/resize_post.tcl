# ===========================================================================
# resize_post.tcl : Vt cap after placement repair
# ===========================================================================

set ::flow_stage resize
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
