# =============================================================================
# reset_domains.ys : generic netlist for the reset-domain check
# =============================================================================

# The sources, cell models and held ports are read first by reset_domains.py.

# -----------------------------------------------------------------------------
# Processes and hierarchy
# -----------------------------------------------------------------------------

proc
memory
opt_clean
flatten

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

# Registers and latches stay word-level cells, so that they keep the names that
# read_slang gives them. The second pass maps the adders that the first one
# writes for multipliers.
techmap t:$*ff* t:$*dlatch* %u %n
techmap t:$*ff* t:$*dlatch* %u %n
opt_expr
opt_clean
stat
