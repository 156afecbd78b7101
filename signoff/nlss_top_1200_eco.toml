include = ["signoff/nlss_top_1200.limits.toml", "signoff/nlss_top.bumps.toml", "signoff/nlss_top.shared.toml"]
design = "build/g1200/nlss_top.json"

# release 2.1: release 2.0's routed top with cells on paths with setup slack at a higher threshold of the same
# footprint and the hold buffer trees that no corner or mode needs taken out; RTL, synthesized netlist,
# floorplan, pins and clock trees are release 2.0's
[files]
synth = "build/g1200/nlss_top/1_synth.v"
def = "build/g1200/nlss_top_1200_eco/final.def"
gds = "build/g1200/nlss_top_1200_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1200/nlss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/nlss_top.shift.sdc"]

# release 2.1's partition, placed four times, with its abstract, timing views and whole run
[[macro]]
name = "nlss_diffusion"
lef = "build/g1200/nlss_top_1200_eco/nlss_diffusion.lef"
gds = "build/g1200/nlss_diffusion_1200_eco/final.gds"
lib = { slow = "build/g1200/nlss_diffusion_1200_eco/final_slow.lib", typical = "build/g1200/nlss_diffusion_1200_eco/final_typical.lib", fast = "build/g1200/nlss_diffusion_1200_eco/final_fast.lib" }
report = "build/signoff/nlss_diffusion_1200_eco/report.json"

# netlist and placement are left out, since removed buffers change both and logic allows them; base layers,
# since fill takes the sites that the buffers left. The nets at the removed trees are routed again on M2 to M7,
# and the supply's own layers above the signals are kept
[frozen]
start = "build/g1200/nlss_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "V8", "M9"]

# the change's estimate, from the stage's own counts: no cell added or moved; the buffers of the trees taken
# out, 176 of 458; the cells that the threshold swaps change, 2,079; the nets that the stage gives other
# wires, 338, of which 162 at the removed trees and the rest neighbours that the router moved, and 3% for the
# nets that the removal joins, whose wires sign-off may find under the other name
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 176

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 2079

[[goal]]
figure = "nets_rerouted"
max = 348
