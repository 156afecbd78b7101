define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# the constraints as the level above reads them: each port budget names the register whose clock arrival it
# counts from, the one nearest the mean of the layout's registers at every corner, in place of the helper
# that finds it
set input [open $::env(SDC)]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $::env(SDC_OUT) w]
foreach line $lines {
  if {[regexp {^source \S+/sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^(.*)\[at_mean_arrival (\S+)\](.*)$} $line -> head clock tail]} {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4} {
      utl::error FLW 20 "no register clocked by $clock to count port delays from"
    }
    set pin [get_full_name [lindex $reference 3]]
    puts "constraints: $clock counts from $pin"
    puts $output "# port delays of $clock count from this register's clock arrival, nearest the mean at every corner"
    set line "$head\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]$tail"
  }
  puts $output $line
}
close $output
