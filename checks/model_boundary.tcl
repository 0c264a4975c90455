# =============================================================================
# model_boundary.tcl : slack at the slice pins, model or flat
# =============================================================================

source [file dirname [info script]]/top_session.tcl

set clock_port core_clk

# -----------------------------------------------------------------------------
# Worst slack through every slice pin
# -----------------------------------------------------------------------------

# Each pin is searched on its own with -through. The pin property slack_max
# read 0.288 ns more than report_checks on most slice outputs, in both
# sessions, so it is not used.
proc slack_text {slack} {
  return [expr {$slack eq "INF" ? "none" : [format %.4f $slack]}]
}

foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[get_name $pin] eq $clock_port} continue
    set worst(max) INF
    set worst(min) INF
    set kind(max) check
    set kind(min) check
    foreach end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1] {
      set side [$end min_max]
      set slack [expr {[$end slack] * 1e9}]
      if {$worst($side) eq "INF" || $slack < $worst($side)} {
        set worst($side) $slack
        # A set_max_delay or set_min_delay path, which the model's checks
        # cannot give where it ignores the clock latency.
        set kind($side) [expr {[$end is_path_delay] ? "path_delay" : "check"}]
      }
    }
    puts [format "PIN %s %s %s %s %s %s" [get_full_name $pin] [get_property $pin direction] \
        [slack_text $worst(max)] [slack_text $worst(min)] $kind(max) $kind(min)]
  }
}
