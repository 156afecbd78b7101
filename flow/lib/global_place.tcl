source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/timing.tcl

global_placement -timing_driven -routability_driven -density $place_density

source $::env(FLOW_DIR)/lib/save.tcl
