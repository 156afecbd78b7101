# outline, frozen: the die that the partition's outline, the channels and the strip give
set die_size {384.372 207.090}
set core_margin 1.08
set west_end 26.0
set channel 10.0
set placement_grid 0.432

# partitions and the macros of the south strip
set partition_master nlss_diffusion
set strip_masters {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}
set macro_halo 2.16
set pair_gap 14.04
set cand_column 12.96
set hop_reach 10.0

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# cells left alone by repair: weak cells, flops without a scan twin, latches and the larger clock gates
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# layers: signals up to M7, M8 and M9 for the supply only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M4 M5}

# power grid: the partition's rails and M5/M6 straps in the strip, then M7 to M9 over the whole block
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5}
set strap_m7 {-width 0.544 -spacing 2.116 -pitch 5.32 -offset 2.0}
set strap_m8 {-width 1.5 -spacing 1.0 -pitch 5.0}
set strap_m9 {-width 1.5 -spacing 1.0 -pitch 5.0}
set bump_pitch 50.0
set bump_pad 16.0

# routing: the strip's wires from west to east cross the line buffers on M6 alone and crowd under the
# partitions' pin rows and at the line buffers' pin edges; the global route keeps a twentieth of each layer
# back, not the platform's quarter, and the detailed route closes there with room to spare
set route_reserve {* 0.05}

# the functional constraints hold scan_en at 0, so its buffer tree is repaired with that lifted, and with a
# tenth of the slew limit in hand for sign-off's own extraction
set repair_case {scan_en 0}
set slew_margin 10

# ECO on the routed top: flat timing reads the input ports against the mean clock arrival over both levels'
# registers, 9 to 14 ps earlier at the fast corner than over the top's own, so a port of the core clock with
# less than 20 ps of hold slack here gets one more buffer
set eco_port_hold 20
set eco_port_clock clk
set eco_hold_buffer BUFx2_ASAP7_75t_R

# placement, with setup repair before the clock tree
set place_density 0.50
set setup_repair 1

# scan: eight chains, each through a share of the top's flops and then two partition chains
set scan_chains 8
set scan_exclude {}
set flop_pattern {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_flop_prefix SDFH
set scan_head_clocks {reg_clk}
set scan_chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_chain_ends "u_diffusion[expr {$chain / 2}]/scan_in\[[expr {2 * ($chain % 2)}]\]"
}

# hold kept on the extracted wires
set routed_hold_margin 5

# a speed grade's own settings, read after the level's
if {[info exists ::env(GRADE_FLOW)]} {
  source $::env(GRADE_FLOW)/nlss_top.tcl
}
