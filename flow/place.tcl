# =============================================================================
# place.tcl : global placement
# =============================================================================

source flow/common.tcl
load_design $results/2_floorplan.odb
set_dont_use_cells

# Clock muxes keep one instance each. Timing-driven placement otherwise
# clones a mux whose loads lie on both sides of the die, and the tree builder
# then runs a trunk from the port to both copies.
set clock_muxes [get_cells -quiet -filter "ref_name =~ sg13g2_mux2_*" *_mux.u_cell]
if {[llength $clock_muxes]} {
  set_dont_touch $clock_muxes
}

set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db $results/3_1_place_gp.odb
