# block_model_probe_hier.tcl : scan_in[0]'s bound with the top's netlist and the slice's model
#
# The middle of the two sessions of runs/block_model_probe.tcl: the top's
# routed netlist and sign-off's extraction, with the slice as its Liberty
# model. Run in a checkout whose build holds r12rel3's results:
#   CHECK_SESSION=hier CHECK_CORNER=slow CHECK_SDC=build/checks/block_model_func_latency.sdc
#   CHECK_SLICE_MODEL=build/cir_slice/views/cir_slice_slow.lib
#   CHECK_TOP_NETLIST=build/signoff/bimini_cir_patched/layout/final.v
#   CHECK_TOP_SPEF=build/signoff/bimini_cir_patched/parasitics/slow_1p08V_125C.spef
#   sta -threads 4 -no_init -no_splash -exit runs/block_model_probe_hier.tcl
# Its output is at the end of runs/block_model_probe.txt. Run again with
# CHECK_TOP_SPEF=build/bimini_cir_patched/views/bimini_cir_slow.spef, the
# views stage's own extraction, it read the same slack, 6.1832 ns.
source checks/top_session.tcl
report_checks -from [get_ports scan_in[0]] -to [get_clocks core_clk] -path_delay max -format full -fields {slew cap} -digits 4
report_checks -from [get_ports scan_in[0]] -to [get_clocks core_clk] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
