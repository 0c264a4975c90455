# =============================================================================
# top_session.tcl : the top, flat or with the slice's model
# =============================================================================

# CHECK_SESSION is hier for the slice's timing model in the top, or flat for
# both netlists linked, each with its own parasitics.

set session  $::env(CHECK_SESSION)
set corner   $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set cells(slow)  sg13g2_stdcell_slow_1p08V_125C
set cells(fast)  sg13g2_stdcell_fast_1p32V_m40C
set memory(slow) slow_1p08V_125C
set memory(fast) fast_1p32V_m55C

# -----------------------------------------------------------------------------
# Top with the slice as its model, or both netlists linked flat
# -----------------------------------------------------------------------------

read_liberty $platform/lib/$cells($corner).lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$memory($corner).lib
}
if {$session eq "hier"} {
  read_liberty $::env(CHECK_SLICE_MODEL)
} else {
  read_verilog $::env(CHECK_SLICE_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design bimini_cir

read_spef $::env(CHECK_TOP_SPEF)
set slices [get_cells -filter "ref_name == cir_slice"]
if {[llength $slices] != 4} {
  puts "CANNOT RUN [llength $slices] instances of cir_slice in the top netlist"
  exit 2
}
if {$session eq "flat"} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
