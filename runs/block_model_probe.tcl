# block_model_probe.tcl : the path behind the block model check's bound at scan_in[0]
#
# Run in a checkout whose build holds r12rel3's results, once with
# CHECK_SESSION=model and once with CHECK_SESSION=flat, and the environment
# that checks/block_model.py gives its functional, slow, clock-latency session:
#   CHECK_CORNER=slow CHECK_SDC=build/checks/block_model_func_latency.sdc
#   CHECK_PORTS='scan_in[0]' CHECK_WRAPPER=build/checks/block_boundary.v
#   CHECK_BLOCK_MODEL=build/bimini_cir_patched/views/bimini_cir_slow.lib
#   CHECK_SLICE_MODEL=build/cir_slice/views/cir_slice_slow.lib
#   CHECK_SLICE_NETLIST=build/signoff/cir_slice/layout/final.v
#   CHECK_SLICE_SPEF=build/signoff/cir_slice/parasitics/slow_1p08V_125C.spef
#   CHECK_TOP_NETLIST=build/signoff/bimini_cir_patched/layout/final.v
#   CHECK_TOP_SPEF=build/signoff/bimini_cir_patched/parasitics/slow_1p08V_125C.spef
#   sta -threads 2 -no_init -no_splash -exit runs/block_model_probe.tcl
# Its output is in runs/block_model_probe.txt.
source checks/block_model.tcl
report_checks -from [get_ports scan_in[0]] -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 4
report_checks -from [get_ports scan_in[0]] -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 4
