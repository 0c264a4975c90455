# =============================================================================
# column_probe.tcl : core_clk arrivals by column at global route
# =============================================================================
#
# The probe of runs/resets_patch.rst, sections 10 and 11 (run column_probe):
# the mean and latest core_clk arrival at the slow corner of the top's
# registers west and east of the slice column, as the eco stage's column
# balance divides them, and the arrival at each slice's clock pin, on the
# database DB with global-route parasitics. It is not part of the flow.
#
# Usage, from the repository with build/ in place:
#   DB=build/bimini_cir_patched/5_1_grt.odb \
#   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram \
#   openroad -threads 4 -no_init -exit runs/column_probe.tcl
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} { read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib }
read_liberty build/cir_slice/views/cir_slice_slow.lib
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc build/bimini_cir_patched/bimini_cir.sdc
estimate_parasitics -global_routing
report_wns
set block [ord::get_db_block]
set west_edge [[$block getCoreArea] xMax]
set east_edge [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cir_slice"} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set sum [dict create west 0.0 east 0.0]; set n [dict create west 0 east 0]; set mx [dict create west 0.0 east 0.0]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set v [lindex [$pin vertices] 0]
  set p [sta::vertex_worst_arrival_path_rf $v rise max]
  if {$p eq "NULL"} continue
  set t [expr {[$p arrival]*1e9}]
  set x [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0]
  if {$x < $west_edge} {set s west} elseif {$x > $east_edge} {set s east} else continue
  dict set sum $s [expr {[dict get $sum $s]+$t}]; dict incr n $s
  if {$t > [dict get $mx $s]} {dict set mx $s $t}
}
foreach s {west east} { puts [format "%s column: %d registers, mean %.3f ns, latest %.3f ns" $s [dict get $n $s] [expr {[dict get $sum $s]/[dict get $n $s]}] [dict get $mx $s]] }
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "cir_slice"} { set p [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$inst getName]/core_clk] vertices] 0] rise max]; puts [format "%s/core_clk %.3f ns" [$inst getName] [expr {[$p arrival]*1e9}]] } }
