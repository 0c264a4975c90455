# =============================================================================
# clock_estimate_probe.tcl : core_clk arrivals at the taps and two root gates
# =============================================================================
#
# The probe of runs/resets_patch.rst, section 10 (run clock_estimate_probe):
# core_clk's arrival at the two column taps and at the settings and analysis
# gates of the patched top, at the slow corner, on the database DB with the
# parasitics of each mode in MODES: placement (the platform's clock wire RC,
# as the tree stage balances with it), global_routing, or layerM4 (placement
# estimate with clock wires on Metal4's RC). Sign-off's extraction of the same
# cells is in runs/clk_probe.tcl's report. It is not part of the flow.
#
# Usage, from the repository with build/ in place:
#   DB=build/bimini_cir_patched/5_1_grt.odb MODES="placement global_routing layerM4" \
#   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram \
#   openroad -threads 4 -no_init -exit runs/clock_estimate_probe.tcl
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} { read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib }
read_liberty build/cir_slice/views/cir_slice_slow.lib
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc build/bimini_cir_patched/bimini_cir.sdc
proc arr {pin} {
  set v [lindex [[get_pins $pin] vertices] 0]
  set p [sta::vertex_worst_arrival_path_rf $v rise max]
  return [format %.3f [expr {[$p arrival]*1e9}]]
}
foreach mode $::env(MODES) {
  if {$mode eq "layerM4"} { set_wire_rc -clock -layer Metal4; estimate_parasitics -placement } else { estimate_parasitics -$mode }
  report_wns
  set out {}
  foreach p {core_clk_east_tap19605/X core_clk_west_tap19604/X u_cmd_decoder.u_settings_gate.u_cell/GCLK u_analysis_gate.u_cell/GCLK} { lappend out "$p [arr $p]" }
  puts "$mode: [join $out {; }]"
}
