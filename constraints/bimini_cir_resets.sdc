# ============================================================================
# bimini_cir_resets.sdc : reset paths of the patched top
# ============================================================================

# host_rst_n asserts into the host-side flops on a clock edge, and the pin
# itself gates cmd_tready and res_tvalid low. That gate is bounded like the
# other reset paths, 5 ns from the pin to the outside of the port.
set_max_delay 9.5 -ignore_clock_latency -from [get_ports host_rst_n] -to [get_ports {cmd_tready res_tvalid}]
