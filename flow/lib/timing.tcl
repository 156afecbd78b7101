source $::env(FLOW_DIR)/lib/checks.tcl
read_sdc_strictly $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
