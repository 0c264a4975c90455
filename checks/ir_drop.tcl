# =============================================================================
# ir_drop.tcl : static supply drop of one level under the workload
# =============================================================================

source [file dirname [info script]]/level_session.tcl

# -----------------------------------------------------------------------------
# Workload power
# -----------------------------------------------------------------------------

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation

# A slice at the top is a timing model without power, so each draws the power
# that its own level measured.
foreach {inst power} $::env(CHECK_BLOCK_POWER) {
  set_pdnsim_inst_power -inst $inst -power $power
}
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts [format "POWER %s %s %.6e" $level $::env(CHECK_SCOPE) $total]

# -----------------------------------------------------------------------------
# Grid resistances
# -----------------------------------------------------------------------------

# The solver takes a layer's resistance from the wire estimates of setRC.tcl,
# or else from the database, whose technology the flow has overwritten with the
# same estimates. Every routing and cut layer is therefore set to its figure in
# the technology LEF once the power is measured, and keeps its capacitance.
set tech_lef $::env(CHECK_TECH_LEF)
set lef_resistance [dict create {*}$::env(CHECK_LEF_RESISTANCE)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc add_layers {layers shape} {
  upvar $layers found
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    foreach box [$via getBoxes] {
      dict set found [[$box getTechLayer] getName] 1
    }
  } else {
    dict set found [[$shape getTechLayer] getName] 1
  }
}

# Layers of the supply shapes that the solver builds its grid from
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      add_layers supply_layers $box
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    dict set pins [$iterm getMTerm] 1
  }
  foreach mterm [dict keys $pins] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        add_layers supply_layers $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_layers supply_layers $box
      }
    }
  }
}
set grid_layers {}
foreach name [dict keys $supply_layers] {
  set type [[$tech findLayer $name] getType]
  if {$type ne "ROUTING" && $type ne "CUT"} continue
  if {![dict exists $lef_resistance $name]} {
    cannot_run "$name carries supply shapes but has no resistance in $tech_lef"
  }
  lappend grid_layers $name
}

# set_layer_rc takes a routing layer's resistance per length of its minimum
# width, which the solver multiplies by that width again.
set scene [sta::cmd_scene]
set ohm [sta::resistance_ui_sta 1.0]
set distance_unit [sta::distance_ui_sta 1.0]
set capacitance_unit [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
dict for {name resistance} $lef_resistance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    cannot_run "$tech_lef defines $name, which the database has no layer for"
  }
  if {[$layer getType] eq "ROUTING"} {
    set width [expr {[$layer getWidth] * 1e-6 / $dbu}]
    set capacitance [expr {[est::layer_capacitance $layer $scene] * $capacitance_unit}]
    set_layer_rc -layer $name -resistance [expr {$resistance / $width * $distance_unit / $ohm}] \
      -capacitance $capacitance
  } else {
    set_layer_rc -via $name -resistance [expr {$resistance / $ohm}]
  }
}

# -----------------------------------------------------------------------------
# Drop per supply net
# -----------------------------------------------------------------------------

# The typical corner's supply, which the workload's power is measured at
set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The slice is fed at its own supply pins. The top is fed where its TopMetal2
# straps meet the block edge, so that the straps carry the current inward.
proc strap_end_sources {net voltage file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {50 * $dbu}]
  set handle [open $file w]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"
          || [$wire getWireShapeType] ne "STRIPE"} continue
      if {[$wire getDX] > [$wire getDY]} {
        set width [$wire getDY]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set ends [list [list [expr {[$wire xMin] + $width / 2}] $y [expr {[$wire xMin] - [$die xMin]}]] \
                       [list [expr {[$wire xMax] - $width / 2}] $y [expr {[$die xMax] - [$wire xMax]}]]]
      } else {
        set width [$wire getDX]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set ends [list [list $x [expr {[$wire yMin] + $width / 2}] [expr {[$wire yMin] - [$die yMin]}]] \
                       [list $x [expr {[$wire yMax] - $width / 2}] [expr {[$die yMax] - [$wire yMax]}]]]
      }
      foreach end $ends {
        lassign $end x y gap
        if {$gap > $reach} continue
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($width) / $dbu}] $voltage]
        incr count
      }
    }
  }
  close $handle
  if {!$count} {
    cannot_run "no TopMetal2 strap of $net reaches the block edge"
  }
  puts "$net fed at $count TopMetal2 strap ends, $file"
}

# The solver lists the resistance of every layer that it uses, per square or
# per cut, at this debug level.
set_debug_level PSM resistance 1

set expected [expr {$total + [tcl::mathop::+ 0.0 {*}[dict values $::env(CHECK_BLOCK_POWER)]]}]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set sources {}
  if {$::env(CHECK_SOURCES) eq "strap_ends"} {
    set file $::env(CHECK_OUT)/sources_${level}_$net.csv
    strap_end_sources $net $voltage $file
    set sources [list -vsrc $file]
  }
  utl::teeStringBegin
  analyze_power_grid -net $net {*}$sources -voltage_file $::env(CHECK_OUT)/ir_${level}_${net}.csv
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+) V} $log -> drop]
      || ![regexp {Total power\s+:\s+([0-9.eE+-]+) W} $log -> drawn]} {
    cannot_run "no worst-case drop in the report of $net"
  }
  set used {}
  foreach {line name figure} [regexp -all -inline -line {^\s+(\S+): (\S+) Ohm per (?:cut|square)$} $log] {
    dict set used $name $figure
  }
  foreach name $grid_layers {
    if {![dict exists $used $name]} {
      cannot_run "the solver lists no resistance of $name for $net"
    }
    set figure [dict get $used $name]
    set lef_figure [dict get $lef_resistance $name]
    if {abs($figure - $lef_figure) > 1e-6 * $lef_figure} {
      cannot_run "the solver used $figure ohm on $name for $net, not $lef_figure from $tech_lef"
    }
    puts [format "RESISTANCE %s %s %s %s" $level $net $name $figure]
  }
  puts [format "DROP %s %s %.6f %.6f %.6e %.6e" $level $net $drop $supply $drawn $expected]
}
