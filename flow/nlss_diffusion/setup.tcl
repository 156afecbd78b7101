# outline, frozen at the core that 53% utilization of the synthesized cells and line buffers gave at an
# aspect of 2.0
set utilization 0.53
set core_size {79.164 158.490}
set core_margin 1.08

# line buffers
set sram_master fakeram_256x64
set macro_halo 2.16

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# cells left alone by repair: weak cells, flops without a scan twin, latches and the larger clock gates
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M5}

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5}

# placement
set place_density 0.60

# scan
set scan_chains 4
set scan_exclude {}
set flop_pattern {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_flop_prefix SDFH

# hold kept on the extracted wires; flat timing reads hold inside the partition a few ps worse than alone,
# since the top drives its clock pin
set routed_hold_margin 8

# a speed grade's own settings, read after the level's
if {[info exists ::env(GRADE_FLOW)]} {
  source $::env(GRADE_FLOW)/nlss_diffusion.tcl
}
