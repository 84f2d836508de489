# Keep the port buffers
# The layout tool's repairs take out port buffers that do not pay for themselves, and sign-off asks
# for one at every switching port.
set_opt_config -keep_port_buffers 1
