# ============================================================================
# bimini_cir_resets.sdc : reset paths of the patched top
# ============================================================================

# host_rst_n asserts into the host-side flops on a clock edge, and the pin
# itself gates cmd_tready and res_tvalid low. That gate has no clock relation:
# a handshake that the host sees before it falls is one that the flops behind
# it also take, and the bench checks both outputs low at every host_clk edge
# while host_rst_n is low.
set_false_path -from [get_ports host_rst_n] -to [get_ports {cmd_tready res_tvalid}]
