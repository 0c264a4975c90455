# block_model_probe_ramp.tcl : the top's input checks against core_clk, from
# an ideal edge at the clock pin and from the constraints' driving cell
#
# The checks of scan_in[0..3] and core_rst_n against core_clk, measured as
# flow/model_checks.tcl measures them (the routed top with the slice's model,
# the views stage's extraction and constraints, no uncertainty, inputs at 0),
# at the clock slews of CLOCK_SLEWS, then with sg13g2_buf_4 driving core_clk.
# Run in a checkout whose build holds the patched top's final layout and views:
#   CORNER=slow SLICE_MODEL=build/cir_slice/views/cir_slice_slow.lib
#   TOP_NETLIST=build/bimini_cir_patched/6_final.v
#   TOP_SPEF=build/bimini_cir_patched/views/bimini_cir_slow.spef
#   VIEWS_SDC=build/bimini_cir_patched/views/bimini_cir_views_slow.sdc
#   CLOCK_SLEWS="0.03 0.06 ..." DATA_SLEWS="0.01 0.0315 0.05"
#   REPORT_CLOCK_SLEW=0.1513 REPORT_DATA_SLEW=0.0315
#   sta -threads 4 -no_init -no_splash -exit runs/block_model_probe_ramp.tcl
# Output of the patched_dev6 run in runs/block_model_probe.txt.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells(slow) sg13g2_stdcell_slow_1p08V_125C
set cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set memory(slow) slow_1p08V_125C
set memory(fast) fast_1p32V_m55C
read_liberty $platform/lib/$cells($corner).lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$memory($corner).lib
}
read_liberty $::env(SLICE_MODEL)
read_verilog $::env(TOP_NETLIST)
link_design bimini_cir
read_spef $::env(TOP_SPEF)
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source flow/model_checks.tcl
set clock [get_clocks core_clk]
set port [get_ports core_clk]
set period [get_property $clock period]
foreach c [all_clocks] { set_clock_uncertainty -setup 0 $c; set_clock_uncertainty -hold 0 $c }
set data_inputs {}
foreach p [all_inputs] {
  if {[get_name $p] ni {core_clk smp_clk host_clk scan_clk}} { lappend data_inputs $p }
}
unset_input_delay $data_inputs
set_input_delay 0 -clock $clock $data_inputs
set pins [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] core_rst_n}]
foreach cs $::env(CLOCK_SLEWS) {
  set_input_transition $cs $port
  foreach ds $::env(DATA_SLEWS) {
    set_input_transition $ds $data_inputs
    foreach pin $pins {
      foreach edge {rise fall} {
        set s [model_check_worst $pin $edge max $clock]
        set h [model_check_worst $pin $edge min $clock]
        puts [format "RAMP %s %s clk %.4f data %.4f setup %s hold %s" [get_name $pin] $edge $cs $ds \
          [expr {$s eq "" ? "none" : [format %.5f [expr {$period - $s}]]}] \
          [expr {$h eq "" ? "none" : [format %.5f [expr {-$h}]]}]]
      }
    }
  }
}
set_input_transition $::env(REPORT_CLOCK_SLEW) $port
set_input_transition $::env(REPORT_DATA_SLEW) $data_inputs
report_checks -from [get_ports {scan_in[0]}] -fall_from [get_ports {scan_in[0]}] -to $clock -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $port
foreach pin $pins {
  foreach edge {rise fall} {
    set s [model_check_worst $pin $edge max $clock]
    set h [model_check_worst $pin $edge min $clock]
    puts [format "DRIVER %s %s data %.4f setup %s hold %s" [get_name $pin] $edge $::env(REPORT_DATA_SLEW) \
      [expr {$s eq "" ? "none" : [format %.5f [expr {$period - $s}]]}] \
      [expr {$h eq "" ? "none" : [format %.5f [expr {-$h}]]}]]
  }
}
report_checks -fall_from [get_ports {scan_in[0]}] -to $clock -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
