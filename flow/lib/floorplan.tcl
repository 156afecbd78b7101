source $::env(FLOW_DIR)/lib/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STDCELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

# outline, macros, pin regions and grid of the level
source $::env(FLOW_DIR)/$::env(DESIGN)/floorplan.tcl
source $::env(FLOW_DIR)/lib/timing.tcl

# rows cut round the macros, then taps and end caps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

pdngen
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

check_macros
check_supplies
report_design_area
source $::env(FLOW_DIR)/lib/save.tcl
