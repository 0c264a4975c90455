# =============================================================================
# slice_spreads.tcl : the slice's slow spread table with the current script
# =============================================================================
#
# The probe of runs/resets_patch.rst, section 10 (run slice_spreads): it
# writes the slice's slow clock-to-output spread table with
# flow/model_checks.tcl as it stands, from the slice's routed database and
# its slow views' extraction and constraints, after leaving every data input
# timed against the last clock as write_model_checks does. The table is then
# compared with the one that the slice's views stage wrote:
#   cmp build/slice_spreads_slow.txt build/cir_slice/views/cir_slice_slow_spreads.txt
# It is not part of the flow.
#
# Usage, from the repository with build/ in place:
#   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
#   SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram \
#   openroad -threads 4 -no_init -exit runs/slice_spreads.tcl
set platform $::env(PLATFORM_DIR)
set views build/cir_slice/views
set_thread_count 4
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db build/cir_slice/6_final.odb
read_spef $views/cir_slice_slow.spef
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $views/cir_slice_views_slow.sdc
source flow/model_checks.tcl
set clock_ports [lmap port [model_clock_ports] {get_name $port}]
set data_inputs {}
foreach port [all_inputs] { if {[get_name $port] ni $clock_ports} { lappend data_inputs $port } }
set_input_delay 0 -clock [lindex [dict keys [model_clocks]] end] $data_inputs
write_model_arc_spreads build/slice_spreads_slow.txt
