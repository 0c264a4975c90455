# =============================================================================
# cts.tcl : clock tree, setup and hold repair
# =============================================================================

source flow/common.tcl
load_design $results/3_place.odb
set_dont_use_cells

# A level that names a layer in CLOCK_WIRE_LAYER has its clock wires
# estimated with that layer's RC while the tree is built and balanced. With
# the platform's clock wire RC, near Metal2's, the patched top's east core_clk
# tap read 2.918 ns on placement parasitics against 1.920 ns in sign-off's
# extraction, where the trunk across the slice column runs on upper layers;
# on Metal4's RC it read 1.909 ns.
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  puts "clock wires estimated on $::env(CLOCK_WIRE_LAYER)"
}
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Clock muxes
# -----------------------------------------------------------------------------

# Placement held the clock muxes untouched. The tree builder must reconnect
# their inputs, so the hold is taken off.
set clock_muxes [get_cells -quiet -filter "ref_name =~ sg13g2_mux2_*" *_mux.u_cell]
if {[llength $clock_muxes]} {
  unset_dont_touch $clock_muxes
}

# A level that names clock ports in CLOCK_MUX_PORTS gets each port's clock mux
# moved beside its pin, unless the floorplan fixed it, so that the port drives
# a short wire and the tree starts at the edge.
if {[info exists ::env(CLOCK_MUX_PORTS)]} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  foreach port $::env(CLOCK_MUX_PORTS) {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2}} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
      $inst setLocation $x $y
      puts "[$inst getName] moved beside $port"
    }
  }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port gets its own buffer beside the pin, so that the level's
# timing seen from outside does not depend on where its loads were placed.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold 8
# sinks at most. -no_insertion_delay keeps the SRAM clock pins on the register
# tree, balanced with the flops, instead of on a tree of their own.
# A level may widen the clusters, and CTS_BUFFER_DISTANCE of none leaves the
# spacing of the trunk buffers to the tree builder.
set cluster_diameter 60
set buffer_distance  [list -distance_between_buffers 100]
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  set cluster_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_BUFFER_DISTANCE)]} {
  set buffer_distance [list -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)]
  if {$::env(CTS_BUFFER_DISTANCE) eq "none"} {
    set buffer_distance {}
  }
}
# A level that names clock ports in CLOCK_COLUMN_TAPS splits each port's mux
# output into a west and an east tap, one for each column of logic beside the
# slices, and the tree builder builds a tree below each tap. A single tree
# has its root in the middle of the die, over the slices, and every sink's
# path then crosses the slice column once or twice (6.9 ns of core_clk
# insertion on the placed top).
# The tree builder skips a net on which any cell of its buffer list stands,
# so the taps are of a size that the tree itself does not use.
set tree_nets {}
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists ::env(CLOCK_COLUMN_TAPS)]} {
  set tree_buffers {sg13g2_buf_4 sg13g2_buf_16}
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach port $::env(CLOCK_COLUMN_TAPS) {
    set mux ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_mux2_1 sg13g2_mux2_2}} {
        set mux [$iterm getInst]
      }
    }
    if {$mux eq ""} {
      error "$port reaches no clock mux"
    }
    set root [[$mux findITerm X] getNet]
    lassign [$mux getLocation] mux_x mux_y
    foreach side {west east} {
      set pins($side) {}
      set sum_x($side) 0
      set first($side) ""
    }
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set side [expr {$x < $middle ? "west" : "east"}]
      lappend pins($side) [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x($side) [expr {$sum_x($side) + $x}]
      if {$first($side) eq ""} {
        set first($side) $iterm
      }
    }
    foreach side {west east} {
      if {![llength $pins($side)]} continue
      set x [expr {$sum_x($side) / double([llength $pins($side)]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$root getName] -load_pins $pins($side) \
          -location [list $x [expr {$mux_y / double($dbu)}]] \
          -buffer_name ${port}_${side}_tap -net_name ${port}_${side}
      set tap_net [$first($side) getNet]
      set tap([$tap_net getName]) [list $port $side]
      set tap($port,$side) $tap_net
      lappend tree_nets [$tap_net getName]
      puts "$port $side tap: [llength $pins($side)] loads on [$tap_net getName]"
    }
  }

  # A gate on a tap whose registers lie in both columns gets a copy in the
  # other column, fed from that column's tap, with the same enable and test
  # enable. Its tree would otherwise cross the slice column as well.
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $tree_nets [$clock_net getName]] < 0} continue
    lassign [$inst getLocation] gate_x gate_y
    set home [expr {$gate_x < $middle ? "west" : "east"}]
    set away {}
    set away_x 0
    set away_y 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {($x < $middle ? "west" : "east") ne $home} {
        lappend away $iterm
        set away_x [expr {$away_x + $x}]
        set away_y [expr {$away_y + $y}]
      }
    }
    if {![llength $away]} continue
    set other [expr {$home eq "west" ? "east" : "west"}]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$other"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$pin eq "CLK"} {
        [$copy findITerm CLK] connect $tap([lindex $tap([$clock_net getName]) 0],$other)
      } else {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_$other"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $away {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$away_x / [llength $away]}] [expr {$away_y / [llength $away]}]
    $copy setPlacementStatus PLACED
    incr copies
    puts "[$inst getName]: [llength $away] registers moved to a copy in the $other column"
  }
  if {$copies} {
    detailed_placement
  }

  # Every net below a gate and every other clock mux output needs its own
  # tree, since the tree builder builds only the nets that it is given.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  foreach mux $clock_muxes {
    set net [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
    if {[llength [$net getITerms]] > 3} {
      lappend tree_nets [$net getName]
    }
  }
  set tree_nets [lsort -unique $tree_nets]
  puts "clock nets given to the tree builder: [llength $tree_nets]"
  set tree_nets [list -clk_nets [join $tree_nets " "]]
}

# Clock gates, clock muxes and the nets that feed them
set gate_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  lappend gate_roots $inst [[$inst findITerm CLK] getNet]
}
set mux_inputs {}
foreach mux $clock_muxes {
  set inst [[ord::get_db_block] findInst [get_full_name $mux]]
  lappend mux_inputs $inst [list A0 [[$inst findITerm A0] getNet] A1 [[$inst findITerm A1] getNet]]
}

# A level that sets CLOCK_MUX_FIXED holds every clock mux where it stands. The
# tree builder clones a movable driver whose loads lie far apart and leaves
# the clone's loads without a tree.
if {[info exists ::env(CLOCK_MUX_FIXED)] && $::env(CLOCK_MUX_FIXED)} {
  foreach {inst inputs} $mux_inputs {
    $inst setPlacementStatus FIRM
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_diameter \
    {*}$buffer_distance \
    -no_insertion_delay -repair_clock_nets {*}$tree_nets

# A level that sets CLOCK_ROOT_PORT gets a root buffer beside that pin, so
# that the parent drives one pin and a short wire, not the trunk to the middle
# of the tree. It goes in after the tree, because the tree builder skips a net
# that already has a clock buffer, and the trunk behind it is then repeated.
if {[info exists ::env(CLOCK_ROOT_PORT)]} {
  set port  $::env(CLOCK_ROOT_PORT)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pin   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x     [expr {max([$pin xMin], [[$block getCoreArea] xMin]) / double($dbu)}]
  set y     [expr {[$pin yMin] / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port -location [list $x $y] \
      -buffer_name clock_root -net_name ${port}_root
  repair_clock_nets -max_wire_length 400
}
# The tree builder clones a clock mux whose loads lie on both sides of the
# die and then runs a trunk from the port to both copies, ahead of either
# mux. Each copy's tree goes back onto its mux, the mux inputs go back onto
# the nets that fed them before the tree, and the trunk buffers that are left
# without loads are removed.
set block [ord::get_db_block]
set folded 0
foreach {mux inputs} $mux_inputs {
  set clock_net [[$mux findITerm X] getNet]
  foreach clone [$block getInsts] {
    if {![string match "clone_*_[$mux getName]" [$clone getName]]} continue
    set clone_net [[$clone findITerm X] getNet]
    foreach iterm [$clone_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    incr folded
  }
  foreach {pin net} $inputs {
    set iterm [$mux findITerm $pin]
    if {[$iterm getNet] eq $net} continue
    $iterm disconnect
    $iterm connect $net
  }
}
if {$folded} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
  puts "clock mux copies folded: $folded"
  repair_clock_nets -max_wire_length 400
}

# A level that sets ROOT_CLOCK_GATES puts every clock gate back on the net
# that fed it before the tree, the output of its clock mux. The tree builder
# takes a gate's clock pin as one more leaf and builds the gated tree below
# it, so each gated group would otherwise sit a whole tree deeper than the
# registers on the root. The long wires to the gates are then repeated.
# The repeaters go every 400 um unless the level sets CLOCK_REPEAT_LENGTH.
if {[info exists ::env(ROOT_CLOCK_GATES)] && $::env(ROOT_CLOCK_GATES)} {
  set repeat_length 400
  if {[info exists ::env(CLOCK_REPEAT_LENGTH)]} {
    set repeat_length $::env(CLOCK_REPEAT_LENGTH)
  }
  set moved 0
  foreach {inst net} $gate_roots {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq $net} continue
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
  puts "clock gates moved to the root: $moved"
  repair_clock_nets -max_wire_length $repeat_length
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock network walks
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [[$inst getMaster] getName]]
}

# A level that sets CLOCK_LEAF_REACH moves every register or block clock pin
# further than that from its driver to the nearest leaf of the same tree that
# has room, or else gives it a buffer beside it, shared with up to seven such
# pins close by. The tree builder leaves a few registers on a leaf far away,
# and a long spacing of the repeaters leaves such wires bare. The repeaters
# are legalized first, because those over the slices move by up to 950 um,
# and this step and the balance below measure the tree.
if {[info exists ::env(CLOCK_LEAF_REACH)]} {
  detailed_placement
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
  set added 0

  # A gate that drives a block's clock pin alone gets a buffer beside it,
  # since the gate's own output is too weak for the wire to the pin.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    set net [[$inst findITerm GCLK] getNet]
    set block_pins {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lappend block_pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    if {![llength $block_pins]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $block_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_block -net_name clock_block_net
  }

  # Leaf buffers of each tree, with the tree's net name. A leaf drives
  # registers, and at most the tree builder's dummy loads besides.
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(leaf_)?[0-9_]+_(.+)$} [$inst getName] -> leaf tree]} continue
    set output [output_net $inst]
    if {$output eq "NULL"} continue
    set registers 1
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [clock_cell [$load getInst]] && [output_net [$load getInst]] ne "NULL"} {
        set registers 0
      }
    }
    if {$registers} {
      lappend leaves $inst $tree
    }
  }

  # Far pins, to a nearer leaf or behind a buffer
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|slgcp|lgcp|mux2|dlygate)} [[$inst getMaster] getName]]} continue
    set output [output_net $inst]
    if {$output eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin "[$inst getName]/[[[$output getFirstOutput] getMTerm] getName]"]]} continue
    set tree ""
    regexp {^clkbuf_(leaf_)?[0-9_]+_(.+)$} [$inst getName] -> leaf tree
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    foreach load [$output getITerms] {
      if {![$load isInputSignal] || [clock_cell [$load getInst]]} continue
      lassign [[$load getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      set nearest ""
      set nearest_distance $reach
      foreach {candidate candidate_tree} $leaves {
        if {$candidate eq $inst || $tree eq "" || $candidate_tree ne $tree} continue
        set candidate_net [output_net $candidate]
        if {$candidate_net eq "NULL" || [llength [$candidate_net getITerms]] > 8} continue
        lassign [$candidate getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $nearest_distance} {
          set nearest $candidate_net
          set nearest_distance $distance
        }
      }
      if {$nearest ne ""} {
        $load disconnect
        $load connect $nearest
        incr moved
        continue
      }
      lappend far [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    set far [lsort -integer -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] group_x group_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load x y name
        if {[llength $group] < 8 && abs($x - $group_x) + abs($y - $group_y) <= $reach / 2} {
          lappend group [sta::find_pin $name]
        } else {
          lappend rest $load
        }
      }
      set far $rest
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$output getName] -load_pins $group \
          -location [list [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]] \
          -buffer_name clock_leaf -net_name clock_leaf_net
      incr added
    }
  }
  puts "clock pins moved to a nearer leaf: $moved, leaf buffers: $added"
  estimate_parasitics -placement
}

# A level that sets CLOCK_FANOUT_LIMIT splits the loads of every clock driver
# above that fanout into groups of that size, each behind a buffer at its
# centre. The tree builder's root buffers drive up to 16 branches, and the
# gates put back on their root share one net.
if {[info exists ::env(CLOCK_FANOUT_LIMIT)]} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set limit  $::env(CLOCK_FANOUT_LIMIT)
  set split  0

  # The gates in front of the slices are grouped apart from the column's own
  # branches, so that the delay that the column's branches share can go in
  # front of their split buffer once, below. A hardened block of the level
  # (BLOCKS) counts; an SRAM, whose master is a block in the database too, is
  # a sink like a register and stays with the column's branches.
  proc leads_to_block {inst} {
    if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0} {
      return 1
    }
    if {![clock_cell $inst]} {
      return 0
    }
    set next [output_net $inst]
    if {$next eq "NULL"} {
      return 0
    }
    foreach load [$next getITerms] {
      if {[$load isInputSignal] && [leads_to_block [$load getInst]]} {
        return 1
      }
    }
    return 0
  }
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|slgcp|lgcp|mux2|dlygate)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          lappend loads [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]" \
              [leads_to_block [$load getInst]]]
        }
      }
      if {[llength $loads] <= $limit} continue
      if {![sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} continue
      set groups {}
      foreach class {1 0} {
        set members [lsort -integer -index 0 [lsearch -all -inline -index 3 $loads $class]]
        for {set start 0} {$start < [llength $members]} {incr start $limit} {
          lappend groups [lrange $members $start [expr {$start + $limit - 1}]]
        }
      }
      foreach group $groups {
        set total_x 0
        set total_y 0
        set group_pins {}
        foreach load $group {
          lassign $load x y name
          set total_x [expr {$total_x + $x}]
          set total_y [expr {$total_y + $y}]
          lappend group_pins [sta::find_pin $name]
        }
        set location [list [expr {$total_x / double([llength $group]) / $dbu}] \
            [expr {$total_y / double([llength $group]) / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $group_pins \
            -location $location -buffer_name clock_split -net_name clock_split_net
      }
      incr split
    }
  }
  puts "clock drivers split for fanout: $split"

  estimate_parasitics -placement
}

# A level that names clock ports in CLOCK_BALANCE gets each branch below the
# port's root and tap nets delayed to the latest branch's mean arrival. A
# branch is a clock gate, with any block behind it, or a tree's root buffer.
# A block's own insertion delay is read from its slow timing model. The tree
# builder balances none of these against each other. A port given as
# port:side balances only the branches below that column tap.
if {[info exists ::env(CLOCK_BALANCE)]} {
  detailed_placement
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {[$path arrival] * 1e9}]
  }
  proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # Block insertion delay from the max_clock_tree_path arc of its clock pin
  proc block_latency {master pin} {
    set lib $::env(VIEWS_DIR)/${master}_slow.lib
    if {![file exists $lib]} {
      return 0.0
    }
    set handle [open $lib]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -regexp $lines "^\\s*pin\\(\"?$pin\"?\\)"]
    if {$start < 0} {
      return 0.0
    }
    set arc 0
    foreach line [lrange $lines [expr {$start + 1}] end] {
      if {[regexp {^\s*pin\(} $line]} break
      if {[string match "*max_clock_tree_path*" $line]} {
        set arc 1
      }
      if {$arc && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
        return $value
      }
    }
    return 0.0
  }

  # Sink latencies below a net, through buffers, gates and muxes
  proc sink_latencies {net} {
    set latencies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend latencies {*}[sink_latencies $next]
        }
        continue
      }
      set arrival [rise_arrival [sta_pin $iterm]]
      if {[[$inst getMaster] isBlock]} {
        set arrival [expr {$arrival + [block_latency [[$inst getMaster] getName] [[$iterm getMTerm] getName]]}]
      }
      lappend latencies $arrival
    }
    return $latencies
  }

  # Branch heads: the first cell below the root that is not a repeater,
  # a tap or the clock mux
  proc branch_heads {net} {
    set heads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next [output_net $inst]
      if {[regexp {^sg13g2_(buf|mux2)} $master] && ![string match clkbuf* [$inst getName]]} {
        if {$next ne "NULL"} {
          lappend heads {*}[branch_heads $next]
        }
        continue
      }
      if {[clock_cell $inst] && ($next eq "NULL" || [llength [$next getITerms]] < 2)} continue
      lappend heads $iterm
    }
    return $heads
  }

  # Delay shared by every branch below each buffer of the root and tap nets,
  # in front of the buffer, with 0.1 ns kept back for the estimate. Returns
  # the number of cells inserted.
  proc shared_delay {net missing applied} {
    set inserted 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      if {[string match sg13g2_mux2* $master]} {
        incr inserted [shared_delay $next $missing $applied]
        continue
      }
      if {![string match sg13g2_buf* $master] || [string match clkbuf* [$inst getName]]} continue
      set below {}
      foreach head [branch_heads $next] {
        set pin [sta_pin $head]
        if {[dict exists $missing $pin]} {
          lappend below [dict get $missing $pin]
        }
      }
      if {![llength $below]} continue
      set common [expr {[::tcl::mathfunc::min {*}$below] - $applied - 0.1}]
      set coarse [expr {int($common / 0.61)}]
      set added 0.0
      if {$coarse > 0} {
        set fine [expr {int(($common - $coarse * 0.61) / 0.13)}]
        lassign [$inst getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        foreach cell [concat [lrepeat $coarse sg13g2_dlygate4sd3_1] [lrepeat $fine sg13g2_buf_4]] {
          insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] \
              -location $location -buffer_name shared_delay -net_name shared_delay_net
          incr inserted
        }
        set added [expr {$coarse * 0.61 + $fine * 0.13}]
        puts [format "  %-60s %d branches share %.3f ns, %d delay cells and %d buffers" \
            [$inst getName] [llength $below] $added $coarse $fine]
      }
      incr inserted [shared_delay $next $missing [expr {$applied + $added}]]
    }
    return $inserted
  }

  foreach entry $::env(CLOCK_BALANCE) {
    lassign [split $entry :] port side
    set root [[$block findBTerm $port] getNet]
    if {$side ne ""} {
      set root $tap($port,$side)
    }
    set means {}
    foreach head [branch_heads $root] {
      set inst [$head getInst]
      if {[clock_cell $inst]} {
        set latencies [sink_latencies [output_net $inst]]
      } else {
        set latencies [rise_arrival [sta_pin $head]]
      }
      if {![llength $latencies]} continue
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend means $head $mean [llength $latencies]
    }
    set target 0.0
    foreach {head mean count} $means {
      set target [expr {max($target, $mean)}]
    }
    puts [format "%s: %d branches, latest mean arrival %.3f ns" $entry [expr {[llength $means] / 3}] $target]

    # The delay that every branch below a buffer needs goes once in front of
    # that buffer, so that those branches share it. Delay cells on separate
    # branches differ by the derates, which cost the column's own paths
    # 0.27 ns of setup on the routed top. The branches are then measured
    # again, and each gets what it still lacks.
    set missing [dict create]
    foreach {head mean count} $means {
      dict set missing [sta_pin $head] [expr {$target - $mean}]
    }
    set shared [shared_delay $root $missing 0.0]
    if {$shared} {
      puts "$entry: $shared shared delay cells"
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set means {}
      foreach head [branch_heads $root] {
        set inst [$head getInst]
        if {[clock_cell $inst]} {
          set latencies [sink_latencies [output_net $inst]]
        } else {
          set latencies [rise_arrival [sta_pin $head]]
        }
        if {![llength $latencies]} continue
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        lappend means $head $mean [llength $latencies]
      }
      set target 0.0
      foreach {head mean count} $means {
        set target [expr {max($target, $mean)}]
      }
      puts [format "%s: latest mean arrival %.3f ns after the shared delay" $entry $target]
    }

    # The delay cells go in front of the head, beside it. One
    # sg13g2_dlygate4sd3_1 adds about 0.61 ns at the slow corner and one
    # sg13g2_buf_4 about 0.13 ns, as measured in front of a root gate.
    set inserted 0
    foreach {head mean count} $means {
      set missing [expr {$target - $mean}]
      set coarse [expr {int($missing / 0.61)}]
      set fine   [expr {int(($missing - $coarse * 0.61) / 0.13 + 0.5)}]
      set chain  [concat [lrepeat $coarse sg13g2_dlygate4sd3_1] [lrepeat $fine sg13g2_buf_4]]
      set inst [$head getInst]
      set pin [sta_pin $head]
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      foreach cell $chain {
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location $location -buffer_name ${port}_balance -net_name ${port}_balance_net
        incr inserted
      }
      puts [format "  %-60s %5d sinks, mean %.3f ns, %d delay cells" \
          "[$inst getName]/[[$head getMTerm] getName]" $count $mean [llength $chain]]
    }
    puts "$port: $inserted delay cells"
  }
  estimate_parasitics -placement
}

detailed_placement

# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 >> $reports/cts_skew.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The margins cover what placement parasitics miss against sign-off's
# extraction at maximum and minimum RC, about 0.25 ns of setup on the lane
# group adders. With 0.05 ns on both, the routed slice missed setup by 0.07 ns
# and hold by 0.004 ns at an SRAM input, and with 0.3 ns of setup by 0.003 ns.
# A level may set its own setup margin and share of failing endpoints.
set setup_margin 0.5
set repair_tns   100
if {[info exists ::env(CTS_SETUP_MARGIN)]} {
  set setup_margin $::env(CTS_SETUP_MARGIN)
}
if {[info exists ::env(CTS_REPAIR_TNS)]} {
  set repair_tns $::env(CTS_REPAIR_TNS)
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -verbose
if {[info exists ::env(BUFFER_CHAIN_LIMIT)]} {
  cut_buffer_chains $::env(BUFFER_CHAIN_LIMIT)
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -skip_buffering -verbose
}
detailed_placement

# Both corners are loaded, so hold is repaired at the slow and the fast corner
# together. The SRAM inputs need about 1 ns of hold at the slow corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement_cts.rpt

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints

set paths $reports/cts_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $paths
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 >> $paths
foreach scene {slow fast} {
  foreach check {max min} {
    puts [format "%-5s %-4s worst slack %8.3f ns, total negative %9.3f ns" $scene $check \
        [sta::worst_slack -scene $scene -$check] [sta::total_negative_slack -scene $scene -$check]]
  }
}
report_clock_skew -digits 3
report_design_area

write_db $results/4_cts.odb
