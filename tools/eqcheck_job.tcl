lassign $argv job top reference netlist hints clocks constants libraries

proc quoted {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - [quoted [list $reference $reference.boxes]]"
puts $channel "  - [quoted [list $netlist $reference.boxes]]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
puts $channel "constants: {[join [lmap {port value} $constants {format {%s: %s} $port $value}] {, }]}"
puts $channel "hints: [quoted $hints]"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
