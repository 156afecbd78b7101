source $::env(FLOW_DIR)/lib/libraries.tcl
read_db $::env(STAGE_IN)

# the routed block with its tree: clocks propagated, wires as extracted
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
puts [format "model: mean clock arrival %.1f ps" [mean_clock_arrival clk]]
report_clock_latency

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(MODEL_OUT)
