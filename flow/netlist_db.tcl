# =============================================================================
# netlist_db.tcl : a level's synthesized netlist as an unplaced database
# =============================================================================

# Reads NETLIST with the kit's, the macros' and the blocks' LEFs and writes
# NETLIST_DB, for sign-off's RTL check of the synthesized netlist
# (patched.mk, patched-rtl-netlist).

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(VIEWS_DIR)/$block.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
write_db $::env(NETLIST_DB)
