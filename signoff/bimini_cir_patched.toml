# ============================================================================
# bimini_cir_patched.toml : sign-off of the top from the patched sources
# ============================================================================

include = "signoff/bimini_cir.limits.toml"
design = "build/patched/design.json"

# The top holds four routed slices on 7.1 mm2, so its decks and simulations
# run several times as long as the slice's.
patience = 3

# The variant names the netlist that the database holds: "final" is the
# layout's; make patched-rtl-netlist runs the rtl check alone on an unplaced
# database of the synthesized netlist as variant "synth".
name = "bimini_cir_patched-$netlist"

[vars]
slice_views = "build/cir_slice/views"
slice_lef   = "cir_slice_antenna.lef"
netlist     = "final"
top_odb     = "build/bimini_cir_patched/6_final.odb"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]

# The netlist of the patched sources and their layout, both from the
# release's flow
synth = "build/bimini_cir_patched/1_synth.v"
odb   = "$top_odb"
gds   = "build/bimini_cir_patched/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bimini_cir.sdc", "constraints/bimini_cir_resets.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bimini_cir_shift.sdc"]

# Scan ports in shift, against scan_clk
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Hardened slice and kit memories
# ----------------------------------------------------------------------------

# The routed slice's views, with the abstract that carries the pins' antenna
# figures, so that the antenna check sees the nets into the slices.
# Continuous integration gives views of the placed slice instead
# (-D slice_views=build/bimini_cir/views -D slice_lef=cir_slice.lef).
[[macro]]
name = "cir_slice"
lef  = "$slice_views/$slice_lef"
gds  = "build/cir_slice/6_final.gds"
lib  = { slow = "$slice_views/cir_slice_slow.lib", typical = "$slice_views/cir_slice_typ.lib", fast = "$slice_views/cir_slice_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops by scan flops and stitches chains 4 to 7; the RTL ties scan_out[7:4] low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The flow stitches each clock domain into its own chain, so a chain end of
# smp_clk or host_clk reaches scan_out, which is timed on core_clk. This entry
# comes first, so that it takes those paths ahead of the FIFO and marker
# entries below.
[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out[*]"]
reason = "scan_out is read only in shift mode, so in functional mode the path from a chain end to it carries nothing"

# Gray pointers of the sample, command and result FIFOs, each bit into a
# two-stage bit_sync of the reading clock.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.u_fifo.g_rd_sync[*].u_sync.d_reg", "u_sample_fifo.u_fifo.g_wr_sync[*].u_sync.d_reg",
          "u_cmd_decoder.u_fifo.g_rd_sync[*].u_sync.d_reg", "u_cmd_decoder.u_fifo.g_wr_sync[*].u_sync.d_reg",
          "u_result_path.u_fifo.g_rd_sync[*].u_sync.d_reg", "u_result_path.u_fifo.g_wr_sync[*].u_sync.d_reg"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

# The armed level enters smp_clk through a two-stage bit_sync, and its echo
# returns to core_clk through four stages so that it trails the FIFO head.
[[crossing]]
scheme = "synchroniser"
from   = ["armed_reg", "u_sample_fifo.armed_s_reg"]
reason = "armed is a level from core_clk, and armed_ack its echo from smp_clk"

# FIFO words are read from the store only behind the synchronized pointers.
[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.u_fifo.g_gated.g_entry[*].entry_word[*]_reg",
          "u_cmd_decoder.u_fifo.g_gated.g_entry[*].entry_word[*]_reg",
          "u_result_path.u_fifo.g_gated.g_entry[*].entry_word[*]_reg"]
reason = "async FIFO entries, read only after the write pointer has passed the reader's synchronizer"

# Held data read in the other domain while it cannot change.
[[crossing]]
scheme = "other"
from   = ["marker_ts[*]_reg", "marker_refused[*]_reg"]
reason = "the accepted marker's timestamp and refused count are written once at the marker, and the sequencer reads them only after the marker word has passed the sample FIFO"

[[crossing]]
scheme = "other"
from   = ["u_sample_fifo.frame_rest[*]_reg", "u_sample_fifo.frame_more_reg"]
reason = "the frame length terms change only while the block is disarmed, and the sample side reads them only while armed_s is high"

# core_rst_n asserts asynchronously and is released through reset_sync and
# port_reset_sync. smp_rst_n and host_rst_n are sampled by a port_reset_sync
# in every domain that they reach, so they assert and release on its clock.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "core_rst_n is released in every domain by a two-stage reset_sync or port_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["smp_rst_n", "host_rst_n"]
reason = "each port reset enters every domain that it reaches through the two stages of a port_reset_sync, which only core_rst_n clears"

# Scan inputs hold still in operation.
[[crossing]]
scheme = "static"
from   = ["scan_in", "scan_in[*]"]
reason = "scan inputs are static in functional mode, where scan_en is 0"
