# =============================================================================
# route.tcl : global and detailed routing
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

if {$step eq "global"} {
  load_design $results/4_cts.odb
  set_dont_use_cells
  set block [ord::get_db_block]

  # A level that is placed as a hardened block gets a diode beside the first
  # load of every input. Its abstract carries no antenna figures, so the wire
  # that the parent runs into the pin is never seen by either antenna repair.
  if {[info exists ::env(PORT_DIODES)] && $::env(PORT_DIODES)} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set cell [odb::dbInst_create $block $diode port_diode_$count]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$bterm getNet]
        incr count
        break
      }
    }
    puts "port diodes: $count"
    global_connect
    detailed_placement
  }

  # A level that contains hardened blocks gets a diode beside every block
  # input and beside every gate that a block output drives, for the same
  # reason: the wires across a block's edge are checked by neither level.
  if {[info exists ::env(BLOCK_DIODES)] && $::env(BLOCK_DIODES)} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set places {}
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend places [list [$box xCenter] [$box yCenter]]
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] in $::env(BLOCKS)} continue
            lappend places [[$load getInst] getLocation]
          }
        }
        foreach place $places {
          set cell [odb::dbInst_create $block $diode block_diode_$count]
          $cell setLocation {*}$place
          $cell setPlacementStatus PLACED
          [$cell findITerm A] connect $net
          incr count
        }
      }
    }
    puts "block diodes: $count"
    global_connect
    set displacement {}
    if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
      set displacement [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
    }
    detailed_placement {*}$displacement
  }

  # Metal2 keeps most of its tracks for pin access, and the upper layers are
  # opened up, which more than halves detailed routing on this kit.
  # A level may give its own adjustments as pairs of layer and share.
  set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
  set adjustments [list Metal2 0.65 Metal3 0.50 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
  if {[info exists ::env(GRT_ADJUSTMENTS)]} {
    set adjustments $::env(GRT_ADJUSTMENTS)
  }
  foreach {layers share} $adjustments {
    set_global_routing_layer_adjustment $layers $share
  }

  # A level may cap the router's extra iterations and keep what overflow is
  # left, so that the run goes on to detailed routing and shows where it is.
  set congestion {}
  if {[info exists ::env(GRT_CONGESTION_ITERATIONS)]} {
    set congestion [list -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion]
  }

  # A level may route its clock nets without the tree's non-default rule. The
  # router otherwise drops the rule one net at a time, each after another full
  # round of extra iterations.
  if {[info exists ::env(GRT_CLOCK_DEFAULT_RULE)] && $::env(GRT_CLOCK_DEFAULT_RULE)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "clock nets on the default rule: $cleared"
  }

  pin_access
  global_route -congestion_report_file $reports/congestion.rpt -verbose {*}$congestion

  # Repair on global-route parasitics
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt {*}$congestion

  # Setup repair here only sizes and swaps. Global-route parasitics read
  # setup about half a nanosecond worse than extraction, and buffering against
  # them left chains of two dozen buffers on lane adder paths.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.0 -skip_buffering -verbose
  repair_timing -hold -hold_margin 0.1 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt {*}$congestion

  # Antennas. A level that sets SKIP_ANTENNAS leaves them to sign-off's check,
  # because the checker can run for tens of minutes on a net of thousands of
  # pins (the top's scan_en has 6,960).
  set antennas [expr {![info exists ::env(SKIP_ANTENNAS)] || !$::env(SKIP_ANTENNAS)}]
  # Where the incremental route behind the repair stops on congestion, the
  # repair is left to the rounds after detailed routing, which reroute only
  # the nets that they change.
  if {$antennas} {
    if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20} message]} {
      if {![string match "*GRT-0232*" $message] && ![string match "*congestion*" $message]} {
        error $message
      }
      puts "antenna repair after global routing stopped on congestion: $message"
      global_route -start_incremental
      global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt {*}$congestion
    }
  }
  check_placement -verbose -report_file_name $reports/check_placement_grt.rpt
  if {$antennas} {
    check_antennas -report_file $reports/antennas_grt.rpt
  }

  estimate_parasitics -global_routing
  check_constraints
  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 > $reports/grt_timing.rpt
  report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 >> $reports/grt_timing.rpt
  foreach scene {slow fast} {
    foreach check {max min} {
      puts [format "%-5s %-4s worst slack %8.3f ns, total negative %9.3f ns" $scene $check \
          [sta::worst_slack -scene $scene -$check] [sta::total_negative_slack -scene $scene -$check]]
    }
  }
  report_design_area

  write_db $results/5_1_grt.odb
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

if {$step eq "detailed"} {
  load_design $results/5_1_grt.odb
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
  }

  # Signals stay on Metal1 to Metal5. Metal1 is reached only for pin access.
  set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
  set route_args [list -output_drc $reports/route_drc.rpt -output_maze $results/maze.log -verbose 1]
  if {[info exists ::env(DRT_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
  }
  detailed_route {*}$route_args

  # Jumpers and diodes for what the routed wires still break, then a reroute
  # of the nets that changed, at most three rounds unless the level says.
  set rounds 3
  if {[info exists ::env(DRT_ANTENNA_ROUNDS)]} {
    set rounds $::env(DRT_ANTENNA_ROUNDS)
  }
  if {[info exists ::env(SKIP_ANTENNAS)] && $::env(SKIP_ANTENNAS)} {
    set rounds 0
  }
  set round 0
  while {$round < $rounds && [check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
    incr round
  }
  if {$rounds > 0} {
    check_antennas -report_file $reports/antennas_drt.rpt
  }

  report_design_area
  write_db $results/5_2_route.odb
}
