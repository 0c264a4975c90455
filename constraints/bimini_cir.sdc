# ============================================================================
# bimini_cir.sdc : top level, functional mode
# ============================================================================
# The scan shift mode has its own file, bimini_cir_shift.sdc.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.1428 [get_ports core_clk]
create_clock -name smp_clk  -period 8.0128 [get_ports smp_clk]
create_clock -name host_clk -period 10.0   [get_ports host_clk]

set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05   [get_clocks core_clk]
set_clock_uncertainty -setup 0.2404 [get_clocks smp_clk]
set_clock_uncertainty -hold  0.05   [get_clocks smp_clk]
set_clock_uncertainty -setup 0.3    [get_clocks host_clk]
set_clock_uncertainty -hold  0.05   [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation: each clock_mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Operation: scan enables off, so flops load their functional data. The flow
# sets FLOW_SCAN_FREE to leave scan_en free, so that its net of some 7,000
# scan flops is buffered for slew and fanout, which repair skips on a net
# held constant.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
# Operation: scan_clk stops at each clock_mux, so hold it low to start no path there.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Samples, west edge, smp_clk
# ----------------------------------------------------------------------------

set sample_inputs [get_ports sample_*]
set outside [at_mean_arrival smp_clk]
set_input_delay {*}$outside -max 3.2 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# ----------------------------------------------------------------------------
# Commands and results, east edge, host_clk
# ----------------------------------------------------------------------------

set command_inputs [get_ports cmd_* -filter "direction == input"]
set result_ready   [get_ports res_tready]
set command_ready  [get_ports cmd_tready]
set result_outputs [get_ports res_* -filter "direction == output"]

set outside [at_mean_arrival host_clk]
set_input_delay  {*}$outside -max 5.0 $command_inputs
set_input_delay  {*}$outside -min 0.0 $command_inputs
set_input_delay  {*}$outside -max 5.0 $result_ready
set_input_delay  {*}$outside -min 0.0 $result_ready
set_output_delay {*}$outside -max 4.5 $command_ready
set_output_delay {*}$outside -min 0.0 $command_ready
set_output_delay {*}$outside -max 4.5 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock smp_clk  [get_ports smp_rst_n]
set_input_delay 0.0 -clock host_clk [get_ports host_rst_n]

# Each reset asserts asynchronously into every domain it reaches and is
# released there by a reset_sync, so its spread is bounded instead of timed
# against one clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n host_rst_n}]
# No hold relation exists for an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n host_rst_n}]

# ----------------------------------------------------------------------------
# Test ports in operation
# ----------------------------------------------------------------------------

set_input_delay  0.0 -clock core_clk [get_ports scan_in*]
set_output_delay 0.0 -clock core_clk [get_ports scan_out*]

# In operation the chains hold still and scan_out is not read, so the scan
# ports are static like test_mode and are bounded like the resets.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_in*]
# scan_en is free only in the flow, for repair of its net. Sign-off holds it
# at 0 in operation and at 1 in shift, and it changes only between scan_clk
# edges (40 ns), so the flow bounds its tree to 35 ns.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_input_delay 0.0 -clock core_clk [get_ports scan_en]
    set_max_delay 35.0 -from [get_ports scan_en]
    # Static in either mode: no hold relation.
    set_false_path -hold -from [get_ports scan_en]
}
# No hold relation exists for a static input.
set_false_path -hold -from [get_ports scan_in*]
# Static in operation, as for scan_in.
set_max_delay 5.0 -ignore_clock_latency -to [get_ports scan_out*]
# No hold relation exists for a static output.
set_false_path -hold -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings between the functional clocks
# ----------------------------------------------------------------------------

# Samples, armed, timestamp and marker count cross between core_clk and
# smp_clk, commands and results between core_clk and host_clk. Each path is
# bounded to 5.0 ns so that a Gray pointer still moves one bit at a time at
# its reader with 0.8 ns of launch skew.
foreach {launch capture} {
    core_clk smp_clk
    smp_clk  core_clk
    core_clk host_clk
    host_clk core_clk
} {
    # Asynchronous crossing: bound the delay, independent of clock latency.
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing: no hold relation between the two clocks.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
