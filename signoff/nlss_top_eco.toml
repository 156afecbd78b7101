include = ["signoff/nlss_top.limits.toml", "signoff/nlss_top.bumps.toml", "signoff/nlss_top.shared.toml"]
name = "nlss_top_eco"
design = "build/eco/nlss_top.json"

# release 1.1: the sources of eco/ applied to a copy, resynthesized, and the routed top of release 1.0 with
# the ECO made on it. Release 1.2 takes that top unchanged, with the partition of release 1.2 in its stream
[files]
synth = "build/nlss_top_eco/1_synth.v"
def = "build/nlss_top_eco/final.def"
gds = "build/nlss_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlss_top.shift.sdc"]

# release 1.2's partition: the ECO on 1.0's routed partition, its abstract made as 1.0's, its timing views, and
# its own whole run for the check of levels
[[macro]]
name = "nlss_diffusion"
lef = "build/nlss_top_eco/nlss_diffusion.lef"
gds = "build/nlss_diffusion_eco/final.gds"
lib = { slow = "build/nlss_diffusion_eco/final_slow.lib", typical = "build/nlss_diffusion_eco/final_typical.lib", fast = "build/nlss_diffusion_eco/final_fast.lib" }
report = "build/signoff/nlss_diffusion_eco/report.json"

# netlist and logic are left out, since the change is functional; placement, since the gates of the old
# cones are removed, and the goal on moved cells holds every other cell of the start in place; base layers,
# since new cells take free sites. The supply's own layers above the signals are kept
[frozen]
start = "build/nlss_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_regs.percentile*", "u_regs.u_percentile_gate.u_icg", "u_sequencer.load_percentile*"]
reason = "the register PERCENTILE, its clock gate and the pass's copy of P are new sinks of the clock trees"

# the change's estimate: 225 cells of the new cones and registers and up to 25 from repair, the 127 gates of
# the old cones, no start cell moved or sized, and the nets of the edits and the scan chains with their
# neighbours. Release 1.2's placement of the new gate and its registers adds two
# buffers and about 20 nets
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# bad inputs of the bench's checks of PERCENTILE, each on the copy of the sources that the build patches
[[fault]]
patch = "tests/cases/bench_faults/percentile_ignored.patch"
fails = "bench:run/test=cameras"

[[fault]]
patch = "tests/cases/bench_faults/percentile_out_of_range.patch"
fails = "bench:run/test=crossing"

[[fault]]
patch = "tests/cases/bench_faults/percentile_not_loaded.patch"
fails = "bench:run/test=cameras"

[[fault]]
patch = "tests/cases/bench_faults/percentile_kept_on_reset.patch"
fails = "bench:run/test=reset_reg,seed=2"
