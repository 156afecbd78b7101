# both modes timed through the layout: the shift constraints time scan_en from its port, which the functional
# ones hold at 0, so hold is repaired and port buffers are placed in both (design review, case G2)
set shift_sdc $::env(SDC_DIR)/nlss_diffusion.shift.sdc
set shift_ports {scan_en}
set port_buffer BUFx4_ASAP7_75t_R
# no hold repair after the tree: on estimated wires it also padded paths that met hold there, and the repair
# on the extracted wires of the route, which sees both modes, mends the paths that miss
set hold_stages {place route}
