# ===========================================================================
# config.mk : platform fragment for the kit set-up rules
# ===========================================================================

export TECH_LEF        = $(PLATFORM_DIR)/fragment_tech.lef
export SC_LEF          = $(PLATFORM_DIR)/fragment_cells.lef
export ADDITIONAL_LEFS =
export LIB_DIR         = $(PLATFORM_DIR)

# The set-up takes its cells from the slow corner alone, so one Liberty
# file stands for every corner
export WC_NLDM_LIB_FILES = $(PLATFORM_DIR)/fragment_ss.lib
export BC_NLDM_LIB_FILES = $(PLATFORM_DIR)/fragment_ss.lib
export TC_NLDM_LIB_FILES = $(PLATFORM_DIR)/fragment_ss.lib

export DONT_USE_CELLS = SDF* ICG* DFFHQNx2_*
export PRIMARY_VT_TAG = L
export TAP_CELL_NAME  = TAPCELL_ASAP7_75t_L
export FILL_CELLS     = FILLER_ASAP7_75t_L

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
