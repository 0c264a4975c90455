# =============================================================================
# clk_probe.tcl : core_clk arrivals of patched_dev2 with delay cells swapped
# =============================================================================
#
# The probe of runs/resets_patch.rst, section 10 (run clk_probe). It reads
# sign-off's netlist and slow extraction of the patched top, prints the
# core_clk arrival at the latest top register, two east registers and two
# slice clock pins, then swaps the east tap's delay gate and the two delay
# gates below the west tap for sg13g2_buf_4 and prints them again. The
# parasitics stay as extracted, so the swapped figures are estimates. It
# changes no database and is not part of the flow.
#
# Usage, from the repository with build/ in place:
#   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
#   SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram \
#   sta -threads 4 -no_init -exit runs/clk_probe.tcl
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} { read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib }
read_liberty build/cir_slice/views/cir_slice_slow.lib
read_verilog build/signoff/bimini_cir_patched/layout/final.v
link_design bimini_cir
read_spef build/signoff/bimini_cir_patched/parasitics/slow_1p08V_125C.spef
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc build/bimini_cir_patched/bimini_cir.sdc
proc arr {pin} {
  set v [lindex [[get_pins $pin] vertices] 0]
  set p [sta::vertex_worst_arrival_path_rf $v rise max]
  return [format %.3f [expr {[$p arrival]*1e9}]]
}
set pins {pulse_template[125]_reg/CLK u_first_path.half_a_s1[4]_reg/CLK u_slice0/core_clk u_slice2/core_clk u_pulse_check.tap_count[1]_reg/CLK}
proc show {label} {
  global pins
  set out {}
  foreach p $pins { lappend out "$p [arr $p]" }
  puts "$label: [join $out {; }]"
}
report_wns
show before
foreach i {core_clk_east_delay21835} { replace_cell $i sg13g2_buf_4 }
report_wns
show "east line dlygate to buf_4"
foreach i {shared_delay19652 shared_delay19653} { replace_cell $i sg13g2_buf_4 }
report_wns
show "and west tap's two dlygates to buf_4"
