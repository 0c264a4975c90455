# =============================================================================
# config.mk : cir_slice flow settings
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN         = cir_slice
export RTL_FILES      = rtl/cir_pkg.sv \
                        rtl/clock_gate.sv \
                        rtl/sram_2p_256x32.sv \
                        rtl/acc_memory.sv \
                        rtl/acc_pipeline.sv \
                        rtl/rotate_network.sv \
                        rtl/lane.sv \
                        rtl/lane_array.sv \
                        rtl/cir_slice.sv
export SDC_FILE       = constraints/cir_slice.sdc
export SDC_SHIFT_FILE = constraints/cir_slice_shift.sdc
export MACROS         = RM_IHPSG13_2P_256x32_c2_bm_bist
export BLOCKS         =

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_PS = 7143

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline and margins are derived in "Correlator slice floorplan", section 1.
export DIE_AREA          = 0 0 2190.72 532.98
export CORE_AREA         = 5.76 3.78 2184.96 529.20
export MACRO_GAP         = 20
export MACRO_HALO        = 12
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export SCAN_CHAINS   = 4
export PLACE_DENSITY = 0.60

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree's root buffer stands beside the clock pin on the west edge.
export CLOCK_ROOT_PORT = core_clk

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The slice is placed as a hardened block, so its inputs get port diodes.
export PORT_DIODES = 1
