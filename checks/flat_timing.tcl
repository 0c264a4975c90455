# =============================================================================
# flat_timing.tcl : one mode and corner of the flat top in OpenSTA
# =============================================================================

set mode $::env(CHECK_MODE)

# Both levels' netlists, linked flat, each with its own parasitics
set ::env(CHECK_SESSION) flat
source [file dirname [info script]]/top_session.tcl

# -----------------------------------------------------------------------------
# Worst slack per capturing clock
# -----------------------------------------------------------------------------

foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    # One path comes per path group, so they are sorted to put the worst first.
    set ends [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $ends]} {
      puts "SLACK $mode $corner $name $check none"
      continue
    }
    set worst [lindex $ends 0]
    puts [format "SLACK %s %s %s %s %.4f %s" $mode $corner $name $check [expr {[$worst slack] * 1e9}] \
        [get_full_name [[$worst vertex] pin]]]
  }
}

set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
