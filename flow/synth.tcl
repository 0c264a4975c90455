# =============================================================================
# synth.tcl : Yosys synthesis of one level
# =============================================================================

yosys -import

package require json

# Cell count and area of a selection, over the whole hierarchy
proc cell_figures {selection} {
  set stat [tee -q -s result.string stat -json -top $::env(DESIGN) -liberty $::slow_lib $selection]
  set design [dict get [json::json2dict $stat] design]
  set area [expr {[dict exists $design area] ? [dict get $design area] : 0.0}]
  return [list [dict get $design num_cells] $area]
}

set design   $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set ::slow_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Clock gates and the latch holder stay out of mapping, since the RTL instantiates
# its own gates. Scan flops are left to scan_replace after the floorplan.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# -----------------------------------------------------------------------------
# Cells and macros as black boxes
# -----------------------------------------------------------------------------

read_liberty -lib $::slow_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
foreach block $::env(BLOCKS) {
  read_liberty -lib $::env(VIEWS_DIR)/${block}_slow.lib
}

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# A module named in SYNTH_KEEP_MODULES is read as a design of its own, from
# every source but elaborated from that module, and the level is then read
# without the module's file (rtl/MODULE.sv), so that the level instantiates
# it. It keeps its boundary through mapping, so that ABC maps it on its own,
# against its own longest path, and it is flattened after mapping.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
set level_files $::env(RTL_FILES)
foreach module $keep_modules {
  set file [lsearch -inline -glob $level_files */$module.sv]
  if {$file eq ""} {
    error "synth.tcl: SYNTH_KEEP_MODULES names $module, but no file $module.sv is among the sources"
  }
  read_slang -D SYNTHESIS --top $module {*}$::env(RTL_FILES)
  setattr -mod -set keep_hierarchy 1 $module
  set level_files [lsearch -all -inline -exact -not $level_files $file]
}

set blackboxes {}
foreach block $::env(BLOCKS) { lappend blackboxes --blackboxed-module $block }
read_slang -D SYNTHESIS --top $design {*}$blackboxes {*}$level_files
hierarchy -check -top $design
foreach module $keep_modules {
  select -assert-mod-count 1 $module
}

# Macros are kept even where the RTL leaves an output unread.
setattr -set keep 1 t:RM_IHPSG13_*

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Adders map to Han-Carlson prefix trees. The stock ripple carry left the
# lanes' 26-bit accumulate loop 0.21 ns short at placement.
synth -top $design -flatten -run :fine
synth -top $design -run fine: -extra-map +/choices/han-carlson.v
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty $::slow_lib {*}$dont_use_args
opt
setundef -zero

set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script flow/abc_speed.script -liberty $::slow_lib {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_PS)

foreach module $keep_modules {
  setattr -mod -unset keep_hierarchy $module
}
if {$keep_modules ne ""} {
  flatten
  opt_clean
}

# Buffers from ABC are counted apart, because the floorplan removes them and
# repair_design buffers again from placement.
lassign [cell_figures t:sg13g2_buf_*] abc_buffers abc_buffer_area

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
yosys rename -wire -suffix _reg t:sg13g2_*df*
opt_clean -purge

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -liberty $::slow_lib
lassign [cell_figures t:sg13g2_*] cells area
lassign [cell_figures t:sg13g2_*df*] flops flop_area
lassign [cell_figures t:sg13g2_*gcp*] gates gate_area
lassign [cell_figures t:RM_IHPSG13_*] macros

set handle [open $reports/synth_cells.txt w]
puts $handle [format "%-24s %10s %14s" "standard cells" "cells" "area (um2)"]
puts $handle [format "%-24s %10d %14.1f" "with ABC buffers" $cells $area]
puts $handle [format "%-24s %10d %14.1f" "ABC buffers" $abc_buffers $abc_buffer_area]
puts $handle [format "%-24s %10d %14.1f" "without ABC buffers" [expr {$cells - $abc_buffers}] [expr {$area - $abc_buffer_area}]]
puts $handle [format "%-24s %10d %14.1f" "flops" $flops $flop_area]
puts $handle [format "%-24s %10d %14.1f" "clock gates" $gates $gate_area]
puts $handle [format "%-24s %10d" "macros" $macros]
puts $handle [format "%-24s %9.1f%%" "ABC buffer share" [expr {$cells ? 100.0 * $abc_buffers / $cells : 0.0}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
