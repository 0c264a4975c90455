# =============================================================================
# eco.tcl : post-route repair of timing and electrical rules
# =============================================================================

# OpenSTA drops its unnamed first mode once a second mode is made, and the
# scenes of the corners with it. The functional mode is named before
# common.tcl defines the corners, so that the shift mode can join it.
set_mode func
source flow/common.tcl
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The stage calls itself with EXTRACT_DB set to extract a routed database in
# a session of its own. The platform's rules are nominal, so the slow and
# fast files get 1.12 and 0.88 times the capacitance, as sign-off's do.
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(EXTRACT_ROOT)_$corner.spef
  }
  exit
}

set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 1}]

# -----------------------------------------------------------------------------
# Shift mode
# -----------------------------------------------------------------------------

# The parasitic estimator sizes its tables to the scenes that exist when the
# design is read, so the shift scenes are made first.
if {$repair} {
  set libraries [dict create slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C]
  foreach macro $::env(MACROS) {
    dict lappend libraries slow ${macro}_slow_1p08V_125C
    dict lappend libraries fast ${macro}_fast_1p32V_m55C
  }
  foreach level $::env(BLOCKS) {
    dict lappend libraries slow ${level}_slow
    dict lappend libraries fast ${level}_fast
  }
  set_mode shift
  foreach corner {slow fast} {
    define_scene ${corner}_shift -mode shift -liberty [dict get $libraries $corner]
  }
  sta::set_cmd_scene [sta::find_scene slow]
}

load_design $results/5_2_route.odb

if {!$repair} {
  write_db $results/5_3_eco.odb
  exit
}

set block [ord::get_db_block]
set_dont_use_cells

# The port budgets of sdc.tcl measure the mean clock arrival over every mode's
# paths and stop on the other mode's clocks, so the shift file is read with
# ideal port references and its clock is propagated afterwards. The scan
# ports get their reference pin once the layout is extracted. The guard
# against replaced input delays is kept per mode, since each mode holds its
# own delays.
sta::set_cmd_scene [sta::find_scene slow_shift]
set ::clock_tree_built 0
set referenced $::clock_arrival::referenced
set ::clock_arrival::referenced {}
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
set ::clock_arrival::referenced $referenced
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene slow]

set scenes {slow fast slow_shift fast_shift}

# -----------------------------------------------------------------------------
# Routing settings
# -----------------------------------------------------------------------------

set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
set congestion {}
if {[info exists ::env(GRT_CONGESTION_ITERATIONS)]} {
  set congestion [list -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion]
}
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log -verbose 1]
if {[info exists ::env(DRT_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
}
set displacement {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Extraction rewrites the wires that it reads, dropping the router's patches
# and leaving bends that the router then refuses (DRT-1010). It runs in a
# session of its own on the written database, and the slow and fast scenes
# read its scaled files. At nominal RC the routed top read setup 0.47 ns
# better than sign-off did.
proc extract {odb root} {
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_ROOT) $root
  exec openroad -threads $::env(THREADS) -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
  foreach scene $::scenes {
    set corner [expr {[string match slow* $scene] ? "slow" : "fast"}]
    read_spef -corner $scene ${root}_$corner.spef
  }
}

proc report_slack {file} {
  set channel [open $file w]
  foreach scene $::scenes {
    foreach check {max min} {
      set line [format "%-10s %-4s worst slack %8.3f ns, total negative %9.3f ns" $scene $check \
          [sta::worst_slack -scene $scene -$check] [sta::total_negative_slack -scene $scene -$check]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# The violation counters of OpenSTA crash with two modes loaded, so the
# electrical violators are counted from their report.
proc violation_count {} {
  set count 0
  foreach scene $::scenes {
    foreach check {max min} {
      if {[sta::worst_slack -scene $scene -$check] < 0} {
        incr count
      }
    }
  }
  set file $::reports/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $::scenes > $file
  set channel [open $file]
  incr count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# Load pins over their slew limit behind a hold delay cell, read from the
# electrical report that violation_count wrote on the extracted layout. A
# violator that names no pin of the database stops the stage.
proc delay_cell_slew_loads {} {
  set channel [open $::reports/eco_electrical.rpt]
  set lines [split [read $channel] \n]
  close $channel
  set loads {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "slew" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    # A port is named without a slash, and is no cell's load.
    if {[string first / $name] < 0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "delay_cell_slew_loads: no pin for the slew violator $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match sg13g2_dlygate* [[[$source getInst] getMaster] getName]]} continue
    lappend loads $name $iterm
  }
  return $loads
}

# Input pins that an antenna report lists with a broken rule. The report of
# the detailed route stage serves the first round, and each round's own
# check the next.
proc antenna_pins {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        error "antenna_pins: a broken rule outside a pin in $file"
      }
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A port under case analysis is skipped by buffer_ports and repair_design.
# Its loads are split into groups of at most eight, each within one column
# and a band of height, and every group gets a buffer at its centre. While
# the port still drives more than eight, its buffers are grouped again in
# bands four times as tall. A last buffer at the pin then drives them all.
proc buffer_port {port cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set middle [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]
  set band 150
  while {1} {
    set net [get_nets [[$bterm getNet] getName]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      lappend loads [list [expr {$x >= $middle}] $y $x $pin]
    }
    if {[llength $loads] <= 8} break

    set groups {}
    set group {}
    set previous {}
    foreach load [lsort -integer -index 0 [lsort -real -index 1 $loads]] {
      lassign $load column y
      if {[llength $group] == 8 || ($previous ne ""
          && ($column != [lindex $previous 0] || $y - [lindex $previous 1] > $band))} {
        lappend groups $group
        set group {}
      }
      lappend group $load
      set previous $load
    }
    lappend groups $group

    foreach group $groups {
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        set y [expr {$y + [lindex $load 1] / [llength $group]}]
        set x [expr {$x + [lindex $load 2] / [llength $group]}]
        lappend pins [lindex $load 3]
      }
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
          -buffer_name ${port}_buffer -net_name ${port}_tree
    }
    puts "$port: [llength $loads] loads behind [llength $groups] buffers"
    set band [expr {$band * 4}]
  }

  set box [$bterm getBBox]
  set pin [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  insert_buffer -buffer_cell $cell -net $net -location $pin \
      -buffer_name ${port}_buffer -net_name ${port}_tree
}

# Worst arrival in seconds at each clock pin whose worst arrival is a
# scan_clk path, as pairs of arrival and pin. scan_clk reaches each mux over
# a longer route than the clock it replaces, so its arrival is the worst.
proc scan_clk_arrivals {pins} {
  sta::worst_slack -scene slow_shift -min
  set arrivals {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || [lindex [$path tag] 3] ne "scan_clk"} continue
    lappend arrivals [list [$path arrival] $pin]
  }
  return $arrivals
}

# Mean scan_clk arrival in ns over the registers of one functional clock
proc shift_arrival {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set total 0.0
  set count 0
  foreach arrival [scan_clk_arrivals $pins] {
    set total [expr {$total + [lindex $arrival 0] * 1e9}]
    incr count
  }
  if {$count < 0.9 * [llength $pins]} {
    error "scan_clk reaches $count of the [llength $pins] $clock registers"
  }
  return [expr {$total / $count}]
}

# Mean scan_clk arrival in ns at the registers of the west and of the east
# column, which share core_clk's tree below its mux in shift mode.
proc column_arrivals {} {
  set block [ord::get_db_block]
  set west_edge [[$block getCoreArea] xMax]
  set east_edge [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
      set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
      set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
    }
  }
  set total [dict create west 0.0 east 0.0]
  set count [dict create west 0 east 0]
  foreach arrival [scan_clk_arrivals [all_registers -clock core_clk -clock_pins]] {
    lassign $arrival time pin
    set x [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0]
    if {$x < $west_edge} {
      set side west
    } elseif {$x > $east_edge} {
      set side east
    } else {
      continue
    }
    dict set total $side [expr {[dict get $total $side] + $time * 1e9}]
    dict incr count $side
  }
  foreach side {west east} {
    if {[dict get $count $side] == 0} {
      error "no core_clk register measured in the $side column"
    }
  }
  return [list [expr {[dict get $total west] / [dict get $count west]}] \
      [expr {[dict get $total east] / [dict get $count east]}]]
}

# A delay line is trimmed to the difference that it must make up, measured on
# the layout as it stands: extracted wires, and estimated ones for the nets
# that this round changed. While the lag is positive the longest cell that
# fits is added, and while it is negative the line's cell whose swap for a
# shorter one leaves the smallest lag is swapped, one cell at a time, each
# measured. Removing a cell would stop the incremental global route
# (GRT-0703). The delays are those of the slow corner.
set ::line_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_4 0.14}

proc trim_line {label measure add line} {
  for {set step 0} {$step < 16} {incr step} {
    set lag [{*}$measure]
    puts [format "%s: %.3f ns to make up" $label $lag]
    if {abs($lag) <= 0.05} break
    if {$lag > 0} {
      set cell ""
      foreach {master delay} $::line_delays {
        if {$delay <= $lag + 0.05} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} break
      {*}$add $cell
      puts "$label: $cell added"
      continue
    }
    set best ""
    set best_lag [expr {abs($lag)}]
    foreach inst [{*}$line] {
      set from [[$inst getMaster] getName]
      if {![dict exists $::line_delays $from]} continue
      foreach {master delay} $::line_delays {
        set saved [expr {[dict get $::line_delays $from] - $delay}]
        if {$saved > 0 && abs($lag + $saved) < $best_lag} {
          set best [list $inst $master]
          set best_lag [expr {abs($lag + $saved)}]
        }
      }
    }
    if {$best eq ""} break
    lassign $best inst master
    puts "$label: [$inst getName] from [[$inst getMaster] getName] to $master"
    replace_cell [get_cells [$inst getName]] $master
  }
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The east core_clk tap gets a delay line for the columns' difference in mean
# arrival. A buf_16 next to the loads drives the tap's net as the tap did, and
# the line grows at the tap's end.
proc east_tap {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_east_tap* [$inst getName]]} {
      return $inst
    }
  }
  error "no core_clk east tap"
}

proc column_lag {} {
  lassign [column_arrivals] west_arrival east_arrival
  return [expr {$west_arrival - $east_arrival}]
}

proc add_east_delay {cell} {
  set tap [east_tap]
  insert_buffer -buffer_cell $cell -net [[[$tap findITerm X] getNet] getName] -location [location_of $tap] \
      -buffer_name core_clk_east_delay -net_name core_clk_east_delay_net
}

proc east_line {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_east_delay* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc balance_columns {round} {
  if {![llength [east_line]] && [set lag [column_lag]] > 0.05} {
    add_east_delay sg13g2_buf_16
    puts [format "eco round %d: east core_clk column %.3f ns early, sg13g2_buf_16 at the loads" $round $lag]
  }
  trim_line "eco round $round: east core_clk column" column_lag add_east_delay east_line
}

# In shift mode every crossing between the clock trees is a scan_clk path,
# and the smp_clk and host_clk trees are shorter than the core_clk one.
# Their muxes' scan_clk inputs get delay lines for the difference in mean
# arrival, in place of hold buffers on each crossing. With a fixed 0.61 ns a
# cell the second round put host_clk 0.54 ns behind core_clk's east column at
# slow, and shift hold failed by 0.098 ns at fast.
proc shift_lag {clock} {
  return [expr {[shift_arrival core_clk] - [shift_arrival $clock]}]
}

proc add_shift_delay {mux cell} {
  set inst [[ord::get_db_block] findInst $mux]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] -location [location_of $inst] \
      -buffer_name scan_clk_delay -net_name scan_clk_delay_net
}

# The delay cells in front of a mux's scan_clk input, walked back from it
proc shift_line {mux} {
  set cells {}
  set iterm [[[ord::get_db_block] findInst $mux] findITerm A1]
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match scan_clk_delay* [[$driver getInst] getName]]} break
    lappend cells [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $cells
}

# The scan ports' budgets count from the register clock pin whose scan_clk
# arrival at the slow corner lies nearest the mean, as the shift constraints
# give them at sign-off.
proc reference_scan_ports {} {
  set arrivals [scan_clk_arrivals [all_registers -clock_pins]]
  if {![llength $arrivals]} {
    error "scan_clk reaches no register clock pin"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
  set reference [lindex [lsort -real -index 0 [lmap arrival $arrivals {
    list [expr {abs([lindex $arrival 0] - $mean)}] [lindex $arrival 1]
  }]] 0 1]
  puts [format "scan ports referenced to %s, mean scan_clk arrival %.3f ns" \
      [get_full_name $reference] [expr {$mean * 1e9}]]
  sta::set_cmd_scene [sta::find_scene slow_shift]
  set_input_delay -clock scan_clk -reference_pin $reference -max 10.0 [get_ports scan_in*]
  set_input_delay -clock scan_clk -reference_pin $reference -min 0.0 [get_ports scan_in*]
  set_output_delay -clock scan_clk -reference_pin $reference -max 10.0 [get_ports scan_out*]
  set_output_delay -clock scan_clk -reference_pin $reference -min 0.0 [get_ports scan_out*]
  sta::set_cmd_scene [sta::find_scene slow]
}

# -----------------------------------------------------------------------------
# Cones from a second netlist
# -----------------------------------------------------------------------------

# A level that sets ECO_CONE_NETLIST and ECO_CONE_REGISTERS has the D cones of
# those registers replaced, in round 1, by their cones in that netlist, which
# flow/cone_netlist.tcl lists from a session of its own. The registers and
# the cones' inputs are found by instance name; the replaced gates are swept
# where nothing else reads them. A new gate is placed at the mean of the
# cells that it connects, found by repeated averaging with the registers
# fixed, and legalization then gives it a site. At the patched top the
# first-path magnitude adds of the placed netlist are carry chains that missed
# setup by 0.652 ns after routing, and a synthesis that maps first_path on its
# own makes them 1.25 ns faster (patched.mk).
proc cone_net {nets name} {
  if {![dict exists $nets $name]} {
    error "copy_cones: net $name of the cone list has no driver in the list"
  }
  return [dict get $nets $name]
}

proc copy_cones {round} {
  set block [ord::get_db_block]
  set list $::reports/eco_cones.txt
  set ::env(ECO_CONE_LIST) $list
  exec openroad -no_init -exit flow/cone_netlist.tcl >@ stdout 2>@ stderr
  set channel [open $list]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set ends {}
  set gates {}
  set nets [dict create]
  foreach line $lines {
    switch [lindex $line 0] {
      end {
        lassign $line - name net
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "copy_cones: register $name is missing in the layout"
        }
        lappend ends $inst $net
      }
      leaf {
        lassign $line - net name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
          error "copy_cones: $name/$pin, an input of the cones, is missing or unconnected in the layout"
        }
        dict set nets $net [[$inst findITerm $pin] getNet]
      }
      gate {
        lappend gates [lrange $line 1 end]
      }
      default {
        error "copy_cones: unread line of $list: $line"
      }
    }
  }

  # Gates and the nets that they drive
  set created {}
  set index 0
  foreach gate $gates {
    lassign $gate name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "copy_cones: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master cone_${round}_$index]
    foreach {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set nets $net [odb::dbNet_create $block cone_net_${round}_$index]
      }
    }
    lappend created [list $inst $pins]
    incr index
  }
  foreach entry $created {
    lassign $entry inst pins
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [cone_net $nets $net]
    }
  }

  # The registers take the new cones, and the old ones are swept from each
  # register's former D net back: a net that only antenna diodes still read
  # goes, with its diodes and its driver if that is a gate of one output, and
  # the driver's inputs are tried in turn.
  set queue {}
  foreach {inst net} $ends {
    set d [$inst findITerm D]
    lappend queue [[$d getNet] getName]
    $d disconnect
    $d connect [cone_net $nets $net]
  }
  set swept 0
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set source NULL
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        set live 1
      }
    }
    if {$live} continue
    if {$source ne "NULL"} {
      set driver [$source getInst]
      set name [[$driver getMaster] getName]
      if {![[$driver getMaster] isCore] || [regexp {^sg13g2_(s?df|dl[^y]|.*lgcp)} $name]} continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy [$iterm getInst]
        incr swept
      }
    }
    if {$source ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend queue [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $driver
      incr swept
    }
    odb::dbNet_destroy $net
  }

  # Places by repeated averaging over the connected cells
  set x [dict create]
  set y [dict create]
  foreach entry $created {
    set inst [lindex $entry 0]
    dict set x [$inst getName] 0
    dict set y [$inst getName] 0
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    foreach entry $created {
      set inst [lindex $entry 0]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          set name [$cell getName]
          if {[dict exists $x $name]} {
            if {$pass == 0} continue
            set sum_x [expr {$sum_x + [dict get $x $name]}]
            set sum_y [expr {$sum_y + [dict get $y $name]}]
          } else {
            lassign [$cell getLocation] cx cy
            set sum_x [expr {$sum_x + $cx}]
            set sum_y [expr {$sum_y + $cy}]
          }
          incr count
        }
      }
      if {$count} {
        dict set x [$inst getName] [expr {$sum_x / $count}]
        dict set y [$inst getName] [expr {$sum_y / $count}]
      }
    }
  }
  foreach entry $created {
    set inst [lindex $entry 0]
    $inst setOrient R0
    $inst setLocation [expr {int([dict get $x [$inst getName]])}] [expr {int([dict get $y [$inst getName]])}]
    $inst setPlacementStatus PLACED
  }
  global_connect
  puts "eco round $round: [expr {[llength $ends] / 2}] register cones copied from $::env(ECO_CONE_NETLIST),\
      [llength $created] gates added, $swept cells swept"
}

# -----------------------------------------------------------------------------
# Slow nets on failing paths
# -----------------------------------------------------------------------------

# A level that sets ECO_SLOW_NET_SLEW gives each net on a setup path at slow
# that fails or is within 0.05 ns of failing, and whose driver's output slew
# exceeds that many ns, an sg13g2_buf_4 beside its driver for all its loads,
# while setup repair only sizes and swaps (BUFFER_CHAIN_LIMIT). At the patched top an sg13g2_o21ai_1, the only
# size of that cell, drove 0.127 pF at a slew of 1.91 ns and took 1.55 ns of
# the -0.333 ns path to u_frame_ctrl.tap_store[25].
#
# The nets are found twice in a round. slow_nets_extracted lists them on the
# round's extraction, before any change. buffer_slow_nets lists them again
# after setup repair and buffers both lists. The first list is needed because
# a net that repair touches gets estimated wires: at the patched top
# (patched_dev4) pin swaps on the path through _27280_ (o21ai_1, 0.144 pF of
# routed wire, slew 2.15 ns) took the path from -0.445 to +0.058 ns on
# estimates in rounds 2 and 3, so the second list was empty, and each routing
# gave -0.48 ns again.
proc slow_net_drivers {} {
  set limit $::env(ECO_SLOW_NET_SLEW)
  set nets [dict create]
  # Paths within setup repair's margin (0.05 ns) count as failing.
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0.05 -scenes slow] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      if {[get_property $pin slew_max] <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
      dict set nets [[$iterm getNet] getName] [[$iterm getInst] getName]
    }
  }
  return $nets
}

proc slow_nets_extracted {} {
  set ::extracted_slow_nets [slow_net_drivers]
  puts "eco: [dict size $::extracted_slow_nets] nets on failing setup paths over\
      $::env(ECO_SLOW_NET_SLEW) ns of slew, extracted"
}

proc buffer_slow_nets {round} {
  set block [ord::get_db_block]
  set nets [slow_net_drivers]
  if {![info exists ::extracted_slow_nets]} {
    set ::extracted_slow_nets [dict create]
  }
  # A net of the extracted list still counts while it exists and its driver
  # is the same instance; a net whose only load is a buffer that repair put
  # there is left alone.
  dict for {name driver} $::extracted_slow_nets {
    if {[dict exists $nets $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [[$output getInst] getName] ne $driver} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getMaster]
      }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[lindex $loads 0] getName]]} continue
    dict set nets $name $driver
  }
  set index 0
  dict for {name driver} $nets {
    set inst [$block findInst $driver]
    lassign [$inst getLocation] x y
    puts [format "eco round %d: sg13g2_buf_4 beside %s on %s, slow net" $round $driver $name]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slow_net_buffer_${round}_$index -net_name slow_net_${round}_$index
    incr index
  }
}

# The pins of each net, as a sorted list, to find the nets that repair changed.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

set rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
set database $results/5_2_route.odb
set antenna_report $reports/antennas_drt.rpt
set round 0

# Each pass extracts the layout as it stands, and repairs it while violations
# remain and rounds are left.
while 1 {
  extract $database $results/5_3_eco
  if {$round == 0} {
    reference_scan_ports
  }
  puts "eco after round $round"
  report_slack $reports/eco_slack_round$round.rpt
  if {$round == $rounds || [violation_count] == 0} break
  incr round
  if {[info exists ::env(ECO_SLOW_NET_SLEW)]} {
    slow_nets_extracted
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [net_pins]
  global_route -start_incremental

  # Changed nets get estimated wires, the rest keep their extracted ones.
  est::set_parasitics_src placement

  # ---------------------------------------------------------------------------
  # Detours across the slices
  # ---------------------------------------------------------------------------

  # A repair buffer that legalization put in the channel beyond a slice takes
  # its input wire across the slice, where the router can only short it
  # against the slice's obstruction. Such a buffer is moved beside its loads.
  set moved {}
  if {$round == 1 && [file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [read $channel]
    close $channel
    set nets [lsort -unique [regexp -all -inline {inst:u_slice\d+ net:\S+} $markers]]
    foreach marker $nets {
      set net [$block findNet [lindex [split $marker :] end]]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
        if {[llength [$inst getITerms]] > 4} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} continue
        set xs {}
        set ys {}
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          lassign [[$load getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [$inst getLocation] from_x from_y
        if {abs($x - $from_x) + abs($y - $from_y) < [ord::microns_to_dbu 200]} continue
        puts "moved [$inst getName] from [$inst getLocation] to $x $y, off [$net getName]"
        $inst setLocation $x $y
        lappend moved [$inst getName]
      }
    }
  }

  if {$round == 1 && [info exists ::env(ECO_CONE_NETLIST)]} {
    copy_cones $round
  }

  # ---------------------------------------------------------------------------
  # Delay cells on setup paths
  # ---------------------------------------------------------------------------

  # Repair at global route put delay cells on the shared stretches of paths
  # that now miss setup. They become plain buffers, and hold repair below puts
  # its own delay on the branches that need it. They are swapped, not removed,
  # because removal breaks the incremental global route (GRT-0703).
  set swapped 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set holds [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 20 \
        -slack_max 0.0 -scenes slow] {
      foreach point [get_property $end points] {
        set inst [[get_property $point pin] instance]
        if {$inst ne "NULL" && [string match hold* [get_name $inst]]
            && [string match sg13g2_dlygate* [get_property $inst ref_name]]} {
          dict set holds [get_full_name $inst] $inst
        }
      }
    }
    if {![dict size $holds]} break
    dict for {name inst} $holds {
      replace_cell $inst sg13g2_buf_1
    }
    incr swapped [dict size $holds]
  }
  puts "eco round $round: $swapped delay cells on failing setup paths made buffers"

  # ---------------------------------------------------------------------------
  # Electrical and setup repair
  # ---------------------------------------------------------------------------

  # The tree stage balanced the core_clk taps on estimated wires, and the
  # east tap's trunk across the slices came out faster once routed.
  balance_columns $round

  if {$round == 1} {
    buffer_port scan_clk sg13g2_buf_8
    buffer_port test_mode sg13g2_buf_8
  }

  # A level that lists clock ports in ECO_CLOCK_PORT_BUFFERS gives each an
  # sg13g2_buf_8 at its pin for all its loads, so that the port drives one
  # pin and no routed wire. A timing model gives a clock port one lumped
  # capacitance and measures its arcs and checks from an ideal edge at the
  # pin. At the patched top core_clk drove 0.0841 pF, mostly wire, to the
  # clock mux: the constraints' driving cell took 0.1066 ns into that routed
  # net and 0.1015 ns into the model's lumped pin, and the pin to the mux
  # output took 0.4529 ns behind that cell against 0.4696 ns from an ideal
  # edge at the same slew, so the level's own functional model at slow put
  # core_clk's capture 0.012 ns later than its netlist did (patched_dev6
  # probe, runs/block_model_probe.txt).
  if {$round == 1 && [info exists ::env(ECO_CLOCK_PORT_BUFFERS)]} {
    foreach port $::env(ECO_CLOCK_PORT_BUFFERS) {
      buffer_port $port sg13g2_buf_8
      puts "eco round $round: sg13g2_buf_8 at the pin of clock port $port"
    }
  }

  # A level that lists input ports in ECO_PORT_BUFFERS gives each an
  # sg13g2_buf_4 at its pin for all its loads. At the patched top, scan_in[3]
  # drove 816 um of wire (0.148 pF) to its first repeater, and the level's
  # shift model, which gives an input only its pin's own load, was 0.032 ns
  # optimistic on its hold at slow (block model check, pschecks4).
  if {$round == 1 && [info exists ::env(ECO_PORT_BUFFERS)]} {
    foreach port [get_ports $::env(ECO_PORT_BUFFERS)] {
      set bterm [$block findBTerm [get_full_name $port]]
      set box [$bterm getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
          -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
          -buffer_name port_buffer -net_name port_net
      puts "eco round $round: sg13g2_buf_4 at the pin of [get_full_name $port]"
    }
  }

  foreach {clock mux} {smp_clk u_smp_mux.u_cell host_clk u_host_mux.u_cell} {
    trim_line "eco round $round: scan_clk to $clock" [list shift_lag $clock] [list add_shift_delay $mux] \
        [list shift_line $mux]
  }

  # repair_design skips a net that case analysis holds constant, and the nets
  # behind the test_mode tree are constant in both modes. At the patched top
  # one inverter behind it drove 15 loads across the die at a slew of 7.16 ns
  # (limit 2.51). A level lists such ports in ECO_CASE_FREE_PORTS, which the
  # functional constraints hold at 0: they are free during this repair only.
  set case_free {}
  if {[info exists ::env(ECO_CASE_FREE_PORTS)]} {
    set case_free $::env(ECO_CASE_FREE_PORTS)
  }
  foreach port $case_free {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin 30 -cap_margin 30 -verbose
  foreach port $case_free {
    set_case_analysis 0 [get_ports $port]
  }

  # Buffer removal stops the incremental global route (GRT-0703), so repair
  # keeps every buffer. Buffering here can string its buffers in series as at
  # placement (25 in a row on the first-path add of the patched top, whose
  # first round took its setup from -0.718 to -1.988 ns), and the chains
  # could not be cut here, so a level that sets BUFFER_CHAIN_LIMIT only sizes
  # and swaps in this repair.
  set buffering {}
  if {[info exists ::env(BUFFER_CHAIN_LIMIT)]} {
    set buffering -skip_buffering
  }
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal {*}$buffering -verbose
  if {[info exists ::env(ECO_SLOW_NET_SLEW)]} {
    buffer_slow_nets $round
  }

  # ---------------------------------------------------------------------------
  # Shift mode
  # ---------------------------------------------------------------------------

  # A second electrical and hold pass runs with a shift scene as the command
  # scene. Shift hold between the columns rests on the scan_clk wires that
  # buffer_port rebuilt, which stay estimates until the next extraction, so
  # shift hold can read worse after routing than repair saw it.
  sta::set_cmd_scene [sta::find_scene slow_shift]
  repair_design -slew_margin 30 -cap_margin 30 -verbose
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
  sta::set_cmd_scene [sta::find_scene slow]

  # ---------------------------------------------------------------------------
  # Functional hold
  # ---------------------------------------------------------------------------

  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
  repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_buffer_removal -verbose

  # ---------------------------------------------------------------------------
  # Loads of hold delay cells
  # ---------------------------------------------------------------------------

  # Hold repair put a delay cell before an SRAM data pin, whose limit of
  # 0.595 ns that cell's output slew missed once routed (0.621 ns, rebuild of
  # 3d17682). repair_design only resizes the driver of so short a net, and a
  # delay cell has no larger size. Each load that the extracted layout of this
  # round shows over its slew limit behind a delay cell gets a buffer beside
  # it, which adds delay to a path that hold repair had found short.
  set index 0
  foreach {name iterm} [delay_cell_slew_loads] {
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    puts "eco round $round: sg13g2_buf_2 before $name, behind [[[[$iterm getNet] getFirstOutput] getInst] getName]"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta::find_pin $name] -location $location \
        -buffer_name slew_buffer_${round}_$index -net_name slew_net_${round}_$index
    incr index
  }

  # ---------------------------------------------------------------------------
  # Antenna pins that diodes did not mend
  # ---------------------------------------------------------------------------

  # A long wire into a single small input can break the antenna rule through
  # every diode pass: at the patched top a register's clock pin 344 um from
  # its leaf buffer kept a Metal2 ratio of 298.82 (limit 200) through 12
  # diodes. A level that sets ECO_ANTENNA_BUFFERS gives each input that the
  # last antenna check still lists an sg13g2_buf_8 beside it, whose input
  # (0.73 um2 of gate against 0.24 for a register's clock pin) then takes
  # the long wire. Rounds after it time the buffer like any other change.
  if {[info exists ::env(ECO_ANTENNA_BUFFERS)] && $::env(ECO_ANTENNA_BUFFERS)} {
    set index 0
    foreach name [antenna_pins $antenna_report] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "antenna buffers: no pin for $name of $antenna_report"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        error "antenna buffers: $name is no connected input"
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      if {[string match antenna_buffer* [$inst getName]]} {
        error "antenna buffers: the buffer $name, added earlier, still breaks the rule"
      }
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
      puts "eco round $round: sg13g2_buf_8 before $name, antenna"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
          -buffer_name antenna_buffer_${round}_$index -net_name antenna_net_${round}_$index
      incr index
    }
  }

  # ---------------------------------------------------------------------------
  # Legalization of the changed cells
  # ---------------------------------------------------------------------------

  set changed $moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  set changed [lsort -unique $changed]
  set free [dict create]
  foreach name $changed {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement {*}$displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
  puts "eco round $round: [llength $changed] cells new, resized or moved"

  # ---------------------------------------------------------------------------
  # Reroute
  # ---------------------------------------------------------------------------

  set after [net_pins]
  set rerouted {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend rerouted $name
    }
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted [$net getName]
      }
    }
  }
  set rerouted [lsort -unique $rerouted]
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [llength $rerouted] nets rerouted"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt {*}$congestion
  detailed_route {*}$route_args

  # ---------------------------------------------------------------------------
  # Antennas
  # ---------------------------------------------------------------------------

  set antenna_rounds 3
  if {[info exists ::env(DRT_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(DRT_ANTENNA_ROUNDS)
  }
  for {set pass 0} {$pass < $antenna_rounds && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/eco_antennas.rpt
  set antenna_report $reports/eco_antennas.rpt
  set database $results/5_3_eco.odb
  write_db $database
}
if {$round == 0} {
  write_db $results/5_3_eco.odb
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set paths $reports/eco_timing.rpt
report_checks -scenes {slow slow_shift} -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $paths
foreach scene {fast fast_shift slow_shift} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 3 >> $paths
}
puts "eco end: [violation_count] violations, electrical ones in $reports/eco_electrical.rpt"
report_design_area
