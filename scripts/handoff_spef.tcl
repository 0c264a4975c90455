# =============================================================================
# handoff_spef.tcl : parasitics of a routed level per corner
# =============================================================================

set design   $::env(HANDOFF_DESIGN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set folder   $::env(HANDOFF_SPEF_DIR)

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# -----------------------------------------------------------------------------
# One file a corner
# -----------------------------------------------------------------------------

# The platform's rules are nominal only. The slow and fast files scale the
# capacitance by 1.12 and 0.88 and keep the resistance, as sign-off's own
# extraction does, so that the chip times the block on the parasitics that it
# was signed off with. adjust_rc scales from the extracted values each time,
# not from the previous call.
set factors {typ 1.00 slow 1.12 fast 0.88}

# write_spef only reports an empty extraction, as on an unrouted database, so
# the old file is removed first and a missing one stops the run.
file mkdir $folder
foreach {corner factor} $factors {
  set spef $folder/${design}_$corner.spef
  file delete -force $spef
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics written to $spef"
  }
}
