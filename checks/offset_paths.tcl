# =============================================================================
# offset_paths.tcl : worst paths into and out of each offset group
# =============================================================================

source [file dirname [info script]]/top_session.tcl

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each line of the group file holds a group number and one sink clock pin.
set groups {}
set source [open $::env(CHECK_GROUPS)]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line group name
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "CANNOT RUN no pin $name in the flat netlist"
    exit 2
  }
  dict lappend groups $group $pin
}
close $source

# -----------------------------------------------------------------------------
# Launch and capture paths of each group
# -----------------------------------------------------------------------------

proc report_worst {group direction ends} {
  foreach check {setup hold} {
    set worst($check) {}
  }
  foreach end $ends {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    if {![llength $worst($check)] || [$end slack] < [$worst($check) slack]} {
      set worst($check) $end
    }
  }
  foreach check {setup hold} {
    set end $worst($check)
    if {![llength $end]} {
      puts "PATH $group $direction $check none - -"
      continue
    }
    set start [[[$end path] start_path] pin]
    puts [format "PATH %s %s %s %.4f %s %s" $group $direction $check [expr {[$end slack] * 1e9}] \
        [get_full_name $start] [get_full_name [$end pin]]]
  }
}

set registers [all_registers -cells]
dict for {group pins} $groups {
  set members [get_cells -of_objects $pins]
  set inside [dict create]
  foreach cell $members {
    dict set inside [get_full_name $cell] 1
  }
  set outside {}
  foreach cell $registers {
    if {![dict exists $inside [get_full_name $cell]]} {
      lappend outside $cell
    }
  }
  report_worst $group launch [find_timing_paths -from $pins -to $outside -path_delay min_max \
      -group_path_count 1 -endpoint_path_count 1]
  report_worst $group capture [find_timing_paths -from $outside -to $members -path_delay min_max \
      -group_path_count 1 -endpoint_path_count 1]
}
