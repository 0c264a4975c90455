# =============================================================================
# cone_probe.tcl : the eco stage's cone copy and slow-net buffers, on estimates
# =============================================================================

# Run from the project's root on a routed database of the patched top, with
# the flow's environment and the cone settings of patched.mk:
#   PROBE_DB=... PROBE_SPEF=... openroad -threads 4 -no_init -exit runs/cone_probe.tcl
# It reads the database and its slow extraction, reports setup, then runs the
# procedures copy_cones and buffer_slow_nets of flow/eco.tcl, which it takes
# from that file, and reports setup again: the changed nets on placement
# estimates, the others extracted. It writes no database. Output:
# runs/cone_probe.txt.

source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(PROBE_DB)
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)
puts "before the cone copy"
report_worst_slack -max
report_tns

set channel [open flow/eco.tcl]
set text [read $channel]
close $channel
set first [string first "# Cones from a second netlist" $text]
set last [string first "# The pins of each net, as a sorted list" $text]
if {$first < 0 || $last < $first} {
  error "cone_probe: the procedures were not found in flow/eco.tcl"
}
eval [string range $text $first [expr {$last - 1}]]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_route -start_incremental
est::set_parasitics_src placement
copy_cones 1
puts "after the cone copy"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end -path_group core_clk
buffer_slow_nets 1
puts "after the slow-net buffers"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end -path_group core_clk
