source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(MODEL_OUT)
