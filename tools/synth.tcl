lassign $argv top file_list sdc netlist report_dir hint_dir

set_thread_count $::env(THREADS)

# slow corner, every Vt, macros last
read_liberty {*}$::env(STDCELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(STDCELL_LEFS) {*}$::env(MACRO_LEFS)
set_dont_use $::env(DONT_USE)

# sources as listed, one a line, with the hardened blocks left as boxes
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

set boxes {}
foreach box $::env(BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

set_reset_inputs {*}$::env(RESETS)

# registers stay as written, for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# gates of the RTL stay, enables of register groups get more
set_clock_gating -cells ICGx1_ASAP7_75t_R

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -figures "leak_price $::env(SLVT_LEAK_PRICE)"

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $hint_dir/stages
write_hints $hint_dir

report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
write_register_record $report_dir/registers.tsv
write_netlist $netlist
