# =============================================================================
# clock_keepoff.tcl : routing obstructions beside release clock wires
# =============================================================================

# The procedures read and edit the database of the running session and keep
# their state in this namespace between the calls, so that the obstructions
# can be taken out again before the database is written.
namespace eval clock_keepoff {
  variable obstructions
  variable existing
  variable layers
  variable strips
  variable tracks
  variable gaps
  variable floor
  variable spacings
  variable via_boxes
  variable master_boxes
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# The routing layers from Metal2 to the top routing layer, each as
# {layer vertical width grid}
proc clock_keepoff::routing_layers {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set result [dict create]
  set bottom [[$tech findLayer Metal2] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  for {set level $bottom} {$level <= $top} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "clock_keepoff: [$layer getName] has no track grid"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    dict set result [$layer getName] [list $layer $vertical [$layer getWidth] $tracks]
  }
  return $result
}

# Spacing between a shape and a parallel wire of the layer's width, with
# the largest of the layer's other spacing rules as a floor, because the
# strips must clear the end-of-line and range rules as well
proc clock_keepoff::spacing {name width length} {
  variable layers
  variable floor
  variable spacings
  set key $name,$width,$length
  if {[dict exists $spacings $key]} {
    return [dict get $spacings $key]
  }
  set layer [lindex [dict get $layers $name] 0]
  if {[$layer hasV55SpacingRules]} {
    set space [$layer findV55Spacing $width $length]
  } elseif {[$layer hasTwoWidthsSpacingRules]} {
    set space [$layer findTwSpacing $width $width $length]
  } else {
    set space [$layer getSpacing]
  }
  set space [expr {max($space, [dict get $floor $name])}]
  dict set spacings $key $space
  return $space
}

proc clock_keepoff::via_layer_boxes {via x y} {
  variable via_boxes
  if {![info exists via_boxes]} {
    set via_boxes [dict create]
  }
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_boxes $via $boxes
  }
  set result {}
  foreach box [dict get $via_boxes $via] {
    lassign $box name x0 y0 x1 y1
    lappend result [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $result
}

# A net's wire as boxes {layer x0 y0 x1 y1}, each via given as its layer boxes
proc clock_keepoff::wire_boxes {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend boxes {*}[via_layer_boxes $via $x $y]
    }
  }
  $iterator -delete
  $path -delete
  $path_shape -delete

  # The path iterator leaves out the patches that the router adds for the
  # minimum area rule (RECT in a DEF), so they are read from the wire's own
  # codes. Each is an offset from the point before it, on that point's layer.
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lassign [patch_origin $wire $index] name x y
    lappend boxes [list $name [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
  }
  return $boxes
}

# The point and layer that a patch is drawn from, found by walking back
# through the wire's codes as the database's own decoder does
proc clock_keepoff::patch_origin {wire index} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set x ""
  set y ""
  set layer ""
  for {incr index -1} {$index >= 0} {incr index -1} {
    set code [$wire getOpcode $index]
    switch [expr {$code & 0x1f}] {
      0 - 1 {
        if {$layer eq ""} {
          set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $index]]
        }
      }
      2 {
        set index [expr {[$wire getData $index] + 1}]
        continue
      }
      4 {
        if {$x eq ""} {
          set x [$wire getData $index]
        }
      }
      5 {
        if {$y eq ""} {
          set y [$wire getData $index]
        }
      }
      7 - 8 {
        if {$layer eq ""} {
          if {($code & 0x1f) == 7} {
            set via [odb::dbVia_getVia $block [$wire getData $index]]
          } else {
            set via [odb::dbTechVia_getTechVia $tech [$wire getData $index]]
          }
          set layer [expr {$code & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} {
      return [list [$layer getName] $x $y]
    }
  }
  error "clock_keepoff: a patch of [[$wire getNet] getName] has no point or layer before it"
}

# Pin and obstruction boxes of a master on the layers in use, as
# {layer x0 y0 x1 y1 cause}
proc clock_keepoff::master_layer_boxes {master} {
  variable layers
  variable master_boxes
  if {[dict exists $master_boxes $master]} {
    return [dict get $master_boxes $master]
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
          lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$mterm getName]"]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
    }
  }
  dict set master_boxes $master $boxes
  return $boxes
}

# A master box placed by the instance's orientation and offset
proc clock_keepoff::place_box {orient dx dy x0 y0 x1 y1} {
  switch $orient {
    R0     { set corners [list $x0 $y0 $x1 $y1] }
    R90    { set corners [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
    R180   { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    R270   { set corners [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
    MY     { set corners [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    MX     { set corners [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MXR90  { set corners [list $y0 $x0 $y1 $x1] }
    MYR90  { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
    default { error "clock_keepoff: orientation $orient" }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# A box as {across0 across1 along0 along1}, across and along the layer's
# preferred direction
proc clock_keepoff::axes {vertical x0 y0 x1 y1} {
  if {$vertical} {
    return [list $x0 $x1 $y0 $y1]
  }
  return [list $y0 $y1 $x0 $x1]
}

# A shape that stays: every strip track within spacing of it loses the
# shape's span, widened by the spacing, with the cause kept for the reports
proc clock_keepoff::block {name x0 y0 x1 y1 cause} {
  variable layers
  variable tracks
  variable gaps
  lassign [dict get $layers $name] layer vertical width
  lassign [axes $vertical $x0 $y0 $x1 $y1] across0 across1 along0 along1
  set space [spacing $name [expr {max($width, min($x1 - $x0, $y1 - $y0))}] [expr {$along1 - $along0}]]
  set layer_tracks [dict get $tracks $name]
  set low [expr {$across0 - $space - $width / 2.0}]
  set high [expr {$across1 + $space + $width / 2.0}]
  set index [expr {max(0, [lsearch -sorted -integer -bisect $layer_tracks [expr {int(floor($low))}]])}]
  for {} {$index < [llength $layer_tracks]} {incr index} {
    set track [lindex $layer_tracks $index]
    if {$track >= $high} break
    if {$track <= $low} continue
    dict lappend gaps $name:$track [list [expr {$along0 - $space}] [expr {$along1 + $space}] $cause]
  }
}

# The clock strip under a wire box, after the route, as {clock causes}, or
# empty where the box is beside no clock wire. The causes are what kept that
# part of the track open, and none means that it was obstructed.
proc clock_keepoff::beside {name x0 y0 x1 y1} {
  variable layers
  variable strips
  variable tracks
  variable gaps
  lassign [dict get $layers $name] layer vertical width
  lassign [axes $vertical $x0 $y0 $x1 $y1] across0 across1 along0 along1
  set layer_tracks [dict get $tracks $name]
  set index [expr {max(0, [lsearch -sorted -integer -bisect $layer_tracks [expr {$across0 - $width}]])}]
  for {} {$index < [llength $layer_tracks]} {incr index} {
    set track [lindex $layer_tracks $index]
    if {$track - $width / 2 >= $across1} break
    if {$track + $width / 2 <= $across0} continue
    foreach span [dict get $strips $name:$track] {
      lassign $span low high clock
      if {$high <= $along0 || $low >= $along1} continue
      set from [expr {max($low, $along0)}]
      set to [expr {min($high, $along1)}]
      set causes {}
      if {[dict exists $gaps $name:$track]} {
        foreach gap [dict get $gaps $name:$track] {
          lassign $gap gap_low gap_high cause
          if {$gap_low < $to && $gap_high > $from && $cause ni $causes} {
            lappend causes $cause
          }
        }
      }
      return [list $clock $causes]
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# Obstructions on the free parts of the tracks beside the wires of every
# clock net that the stage keeps. The excluded nets are those whose pins the
# stage changes. A strip keeps the spacing rules to every shape in the
# database and to every pin, and leaves room for a via onto every pin of a
# net that is still to be routed. Returns the number of obstructions and
# writes the report.
proc create_clock_keepoff {excluded report} {
  upvar #0 clock_keepoff::obstructions obstructions
  upvar #0 clock_keepoff::layers layers
  upvar #0 clock_keepoff::strips strips
  upvar #0 clock_keepoff::tracks tracks
  upvar #0 clock_keepoff::gaps gaps
  upvar #0 clock_keepoff::floor floor
  if {[info exists obstructions] && [llength $obstructions]} {
    error "clock_keepoff: [llength $obstructions] obstructions of an earlier call are still in the database"
  }
  set block [ord::get_db_block]
  set obstructions {}
  set strips [dict create]
  set tracks [dict create]
  set gaps [dict create]
  set clock_keepoff::via_boxes [dict create]
  set clock_keepoff::master_boxes [dict create]
  set clock_keepoff::spacings [dict create]
  set clock_keepoff::existing [llength [$block getObstructions]]
  set layers [clock_keepoff::routing_layers]
  set floor [dict create]
  dict for {name entry} $layers {
    set layer [lindex $entry 0]
    set space 0
    foreach rule [$layer getV54SpacingRules] {
      set space [expr {max($space, [$rule getSpacing])}]
    }
    foreach rule [$layer getTechLayerSpacingEolRules] {
      set space [expr {max($space, [$rule getEolSpace])}]
    }
    dict set floor $name $space
  }

  # Clock nets
  if {![llength [all_clocks]]} {
    error "clock_keepoff: no clock is defined, so the clock networks cannot be traced"
  }
  # The clock networks of every scene, since set_mode alone leaves the
  # command scene, and with it the clocks, at the functional mode
  set clocks [dict create]
  set scene [sta::cmd_scene]
  foreach each [get_scenes *] {
    sta::set_cmd_scene [sta::find_scene $each]
    foreach net [sta::find_all_clk_nets] {
      dict set clocks [$net getName] $net
    }
  }
  sta::set_cmd_scene $scene
  set traced [dict size $clocks]
  set typed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr typed
      dict set clocks [$net getName] $net
    }
  }
  set skipped 0
  foreach name $excluded {
    if {[dict exists $clocks $name]} {
      dict unset clocks $name
      incr skipped
    }
  }
  dict for {name net} $clocks {
    if {[$net getSigType] in {POWER GROUND}} {
      dict unset clocks $name
    }
  }

  # Strips beside every clock segment in the preferred direction, on the
  # nearest track on each side where a wire of the layer's width is legal.
  # On TopMetal1 (1.64 um wide, 2.28 um pitch) that is the second track.
  set clock_length 0
  set layer_tracks [dict create]
  dict for {clock net} $clocks {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [clock_keepoff::wire_boxes $wire] {
      lassign $box name x0 y0 x1 y1
      if {![dict exists $layers $name]} continue
      lassign [dict get $layers $name] layer vertical width grid
      lassign [clock_keepoff::axes $vertical $x0 $y0 $x1 $y1] across0 across1 along0 along1
      if {$along1 - $along0 <= $across1 - $across0} continue
      set clock_length [expr {$clock_length + $along1 - $along0}]
      set space [clock_keepoff::spacing $name [expr {max($width, $across1 - $across0)}] [expr {$along1 - $along0}]]
      set above [expr {$across1 + $space + $width / 2.0}]
      set index [lsearch -sorted -integer -bisect $grid [expr {int(ceil($above)) - 1}]]
      set track [lindex $grid [expr {$index + 1}]]
      if {$track ne ""} {
        dict lappend strips $name:$track [list $along0 $along1 $clock]
        dict set layer_tracks $name $track 1
      }
      set below [expr {$across0 - $space - $width / 2.0}]
      set index [lsearch -sorted -integer -bisect $grid [expr {int(floor($below))}]]
      if {$index >= 0} {
        set track [lindex $grid $index]
        dict lappend strips $name:$track [list $along0 $along1 $clock]
        dict set layer_tracks $name $track 1
      }
    }
  }
  dict for {name entry} $layers {
    set keys {}
    if {[dict exists $layer_tracks $name]} {
      set keys [dict keys [dict get $layer_tracks $name]]
    }
    dict set tracks $name [lsort -integer $keys]
  }

  # Wires, clock nets included. The wires of the nets that the stage changes
  # count as well, so the procedure must run before they are destroyed. A
  # changed net can then go back to its release place beside a clock, where
  # its coupling is that of the release. With those places obstructed too,
  # the router moved 59 release nets aside and rerouted 11 clock nets, and
  # 24 and 1 this way (runs r12keep_late and r12keep_early).
  set open [dict create]
  foreach name $excluded {
    dict set open $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
      if {$terms > 1} {
        dict set open [$net getName] 1
      }
      continue
    }
    set cause "wire of [$net getName]"
    if {$terms == 0 || [dict exists $open [$net getName]]} {
      set cause "release place of [$net getName]"
    }
    foreach box [clock_keepoff::wire_boxes $wire] {
      lassign $box name x0 y0 x1 y1
      if {[dict exists $layers $name]} {
        clock_keepoff::block $name $x0 $y0 $x1 $y1 $cause
      }
    }
  }

  # Power and ground
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          set boxes [clock_keepoff::via_layer_boxes $via $x $y]
        } else {
          set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
        foreach box $boxes {
          lassign $box name x0 y0 x1 y1
          if {[dict exists $layers $name]} {
            clock_keepoff::block $name $x0 $y0 $x1 $y1 "[$net getName] grid"
          }
        }
      }
    }
  }

  # Pins and obstructions of cells, macros and slices
  foreach inst [$block getInsts] {
    set boxes [clock_keepoff::master_layer_boxes [$inst getMaster]]
    if {![llength $boxes]} continue
    set orient [$inst getOrient]
    lassign [[$inst getTransform] getOffset] dx dy
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1 cause
      clock_keepoff::block $name {*}[clock_keepoff::place_box $orient $dx $dy $x0 $y0 $x1 $y1] \
          "$cause of [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $layers $name]} {
          clock_keepoff::block $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$bterm getName]"
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {[dict exists $layers $name]} {
      clock_keepoff::block $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] "block obstruction"
    }
  }

  # Room for a via onto every pin of a net still to be routed, from the
  # layer below each strip. The via's pad can reach past the pin by its
  # enclosure, so the pin is widened by the largest pad of those vias.
  set tech [ord::get_db_tech]
  set reach [dict create]
  foreach via [$tech getVias] {
    set top [$via getTopLayer]
    if {$top eq "NULL" || ![dict exists $layers [$top getName]]} continue
    set below [[$via getBottomLayer] getName]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $top} continue
      set pad [expr {max(abs([$box xMin]), abs([$box yMin]), abs([$box xMax]), abs([$box yMax]))}]
      if {![dict exists $reach $below] || [lindex [dict get $reach $below] 1] < $pad} {
        dict set reach $below [list [$top getName] $pad]
      }
    }
  }
  set protected 0
  dict for {net_name flag} $open {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend pins [list [$layer getName] $rect "access to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getName] $box "access to port [$bterm getName]"]
        }
      }
    }
    foreach pin $pins {
      lassign $pin below rect cause
      if {![dict exists $reach $below]} continue
      lassign [dict get $reach $below] name pad
      clock_keepoff::block $name [expr {[$rect xMin] - $pad}] [expr {[$rect yMin] - $pad}] \
          [expr {[$rect xMax] + $pad}] [expr {[$rect yMax] + $pad}] $cause
      incr protected
    }
  }

  # Free parts of the strips
  set lines {}
  set total_count 0
  set total_length 0
  set total_candidate 0
  dict for {name entry} $layers {
    lassign $entry layer vertical width
    set count 0
    set length 0
    set candidate 0
    set half [expr {$width / 2}]
    foreach track [dict get $tracks $name] {
      set spans [dict get $strips $name:$track]
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
          lappend merged [list $low $high]
        }
      }
      set blocked {}
      if {[dict exists $gaps $name:$track]} {
        set blocked [lsort -real -index 0 [dict get $gaps $name:$track]]
      }
      foreach span $merged {
        lassign $span low high
        set candidate [expr {$candidate + $high - $low}]
        set pieces {}
        set cursor $low
        foreach gap $blocked {
          lassign $gap gap_low gap_high
          if {$gap_high <= $cursor} continue
          if {$gap_low >= $high} break
          if {$gap_low > $cursor} {
            lappend pieces [list $cursor [expr {int(floor($gap_low))}]]
          }
          set cursor [expr {max($cursor, int(ceil($gap_high)))}]
        }
        if {$cursor < $high} {
          lappend pieces [list $cursor $high]
        }
        foreach piece $pieces {
          lassign $piece start end
          if {$end - $start < $width} continue
          if {$vertical} {
            set corners [list [expr {$track - $half}] $start [expr {$track + $half}] $end]
          } else {
            set corners [list $start [expr {$track - $half}] $end [expr {$track + $half}]]
          }
          lappend obstructions [odb::dbObstruction_create $block $layer {*}$corners]
          incr count
          set length [expr {$length + $end - $start}]
        }
      }
    }
    lappend lines [format "%-10s %8d %12.1f %12.1f %7.1f" $name $count [ord::dbu_to_microns $length] \
        [ord::dbu_to_microns $candidate] [expr {$candidate ? 100.0 * $length / $candidate : 0.0}]]
    incr total_count $count
    set total_length [expr {$total_length + $length}]
    set total_candidate [expr {$total_candidate + $candidate}]
  }

  # Report
  set channel [open $report w]
  puts $channel "clock nets: [dict size $clocks] kept ($traced traced from the clocks, $typed of type CLOCK,\
      $skipped left out as changed by the stage)"
  puts $channel "clock wire in the preferred direction: [format %.1f [ord::dbu_to_microns $clock_length]] um"
  puts $channel "pin shapes of nets to be routed kept clear: $protected"
  puts $channel ""
  puts $channel [format "%-10s %8s %12s %12s %7s" layer count "length um" "beside um" "share %"]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel [format "%-10s %8d %12.1f %12.1f %7.1f" total $total_count [ord::dbu_to_microns $total_length] \
      [ord::dbu_to_microns $total_candidate] [expr {$total_candidate ? 100.0 * $total_length / $total_candidate : 0.0}]]
  close $channel
  puts "clock keep-off: $total_count obstructions, [format %.1f [ord::dbu_to_microns $total_length]] um,\
        beside [dict size $clocks] clock nets"
  return $total_count
}

# Takes out exactly the obstructions that create_clock_keepoff made. The
# strips stay known, for the intrusion report.
proc remove_clock_keepoff {} {
  upvar #0 clock_keepoff::obstructions obstructions
  set block [ord::get_db_block]
  if {![info exists obstructions]} {
    error "clock_keepoff: no obstructions were created"
  }
  set present [dict create]
  foreach obstruction [$block getObstructions] {
    dict set present $obstruction 1
  }
  foreach obstruction $obstructions {
    if {![dict exists $present $obstruction]} {
      error "clock_keepoff: obstruction $obstruction is no longer in the database"
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left [llength [$block getObstructions]]
  if {$left != $clock_keepoff::existing} {
    error "clock_keepoff: $left obstructions in the database, $clock_keepoff::existing before the keep-off"
  }
  puts "clock keep-off: [llength $obstructions] obstructions removed"
  set count [llength $obstructions]
  set obstructions {}
  return $count
}

# -----------------------------------------------------------------------------
# Intrusions
# -----------------------------------------------------------------------------

# Wires of the given nets on the tracks beside the clock wires, after the
# route. Each is listed with the clock beside it and with what kept that
# part of the track open (a shape that stays or a pin to be reached), or as
# crossing an obstruction. Returns their number.
proc report_clock_keepoff_intrusions {names report} {
  upvar #0 clock_keepoff::layers layers
  if {![info exists clock_keepoff::tracks] || ![dict size $clock_keepoff::tracks]} {
    error "clock_keepoff: no strips are known, create_clock_keepoff must run first"
  }
  set block [ord::get_db_block]
  set lines {}
  set per_layer [dict create]
  set nets [dict create]
  set kinds [dict create open 0 obstructed 0]
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach box [clock_keepoff::wire_boxes [$net getWire]] {
      lassign $box name x0 y0 x1 y1
      if {![dict exists $layers $name]} continue
      set found [clock_keepoff::beside $name $x0 $y0 $x1 $y1]
      if {![llength $found]} continue
      lassign $found clock causes
      if {[llength $causes]} {
        dict incr kinds open
        set why "left open for [join [lrange $causes 0 2] {, }]"
      } else {
        dict incr kinds obstructed
        set why "on an obstructed part"
      }
      dict incr per_layer $name
      dict set nets $net_name 1
      set corners [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
      lappend lines [format "%-10s %-36s %-34s beside %-28s %s" $name $net_name $corners $clock $why]
    }
  }
  set channel [open $report w]
  puts $channel "wires beside clock wires: [llength $lines] on [dict size $nets] of [llength $names] nets\
      ([dict get $kinds open] where the track was left open, [dict get $kinds obstructed] on obstructed parts)"
  dict for {name count} $per_layer {
    puts $channel [format "  %-10s %6d" $name $count]
  }
  puts $channel ""
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "clock keep-off: [llength $lines] wires of [dict size $nets] nets beside clock wires"
  return [llength $lines]
}
