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
source [file dirname [info script]]/worst_slacks.tcl

foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[get_name $pin] eq $clock_port} continue
    print_worst_slacks PIN $pin [get_full_name $pin] -through
  }
}
