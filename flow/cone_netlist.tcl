# =============================================================================
# cone_netlist.tcl : fan-in cones of named registers in a second netlist
# =============================================================================

# Run by flow/eco.tcl in a session of its own. It reads ECO_CONE_NETLIST and
# writes, to ECO_CONE_LIST, the combinational fan-in cone of the D pin of
# each register whose instance name matches a pattern of ECO_CONE_REGISTERS,
# back to the outputs of registers, latches, clock gates, macros and blocks.
# Tie cells have no input and belong to the cone. Each line is a Tcl list:
#   end  REGISTER NET            the register's D pin and the net on it
#   gate INSTANCE MASTER PINS    a cone gate, PINS a list of pin and net
#   leaf NET INSTANCE PIN        a cone input, the output pin that drives it
# A cone that reads an input port, or a register that the netlist names by
# number only, stops the session, since neither can be found by name in the
# layout.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(VIEWS_DIR)/$block.lef
}
read_verilog $::env(ECO_CONE_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

proc is_storage {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore]} { return 1 }
  if {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} { return 1 }
  if {[string match sg13g2_dl* $name] && ![string match sg13g2_dly* $name]} { return 1 }
  return [string match *lgcp* $name]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set ends {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ECO_CONE_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lappend ends $inst
      break
    }
  }
}
if {![llength $ends]} {
  error "cone_netlist: no register of $::env(ECO_CONE_NETLIST) matches $::env(ECO_CONE_REGISTERS)"
}

set lines {}
set seen [dict create]
set queue {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ends] {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    error "cone_netlist: [$inst getName] has no connected D pin"
  }
  lappend lines [list end [$inst getName] [[$d getNet] getName]]
  lappend queue [$d getNet]
}

set gates 0
set leaves 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[llength [$net getBTerms]]} {
    error "cone_netlist: the cones read the port net $name"
  }
  set source NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
      break
    }
  }
  if {$source eq "NULL"} {
    error "cone_netlist: net $name of the cones has no driver"
  }
  set inst [$source getInst]
  if {[is_storage $inst]} {
    if {[regexp {^_\d+_$} [$inst getName]]} {
      error "cone_netlist: the cones read [$inst getName], a register that synthesis named by number only"
    }
    lappend lines [list leaf $name [$inst getName] [[$source getMTerm] getName]]
    incr leaves
    continue
  }
  set pins {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    if {[$iterm isInputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  lappend lines [list gate [$inst getName] [[$inst getMaster] getName] $pins]
  incr gates
}

set channel [open $::env(ECO_CONE_LIST) w]
puts $channel [join $lines \n]
close $channel
puts "cone_netlist: [llength $ends] registers, $gates gates, $leaves inputs"
