# =============================================================================
# flat_timing.tcl : one mode and corner of the flat top in OpenSTA
# =============================================================================

set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set cells(slow)  sg13g2_stdcell_slow_1p08V_125C
set cells(fast)  sg13g2_stdcell_fast_1p32V_m40C
set memory(slow) slow_1p08V_125C
set memory(fast) fast_1p32V_m55C

# -----------------------------------------------------------------------------
# Both levels' netlists, linked flat
# -----------------------------------------------------------------------------

read_liberty $platform/lib/$cells($corner).lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$memory($corner).lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design bimini_cir

# Each slice instance gets the slice's own parasitics.
read_spef $::env(CHECK_TOP_SPEF)
set slices [get_cells -filter "ref_name == cir_slice"]
if {[llength $slices] != 4} {
  puts "CANNOT RUN [llength $slices] instances of cir_slice in the top netlist"
  exit 2
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst slack per capturing clock
# -----------------------------------------------------------------------------

foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    # One path comes per path group, so they are sorted to put the worst first.
    set ends [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $ends]} {
      puts "SLACK $mode $corner $name $check none"
      continue
    }
    set worst [lindex $ends 0]
    puts [format "SLACK %s %s %s %s %.4f %s" $mode $corner $name $check [expr {[$worst slack] * 1e9}] \
        [get_full_name [[$worst vertex] pin]]]
  }
}

set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
