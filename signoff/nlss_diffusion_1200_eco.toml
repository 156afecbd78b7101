include = ["signoff/nlss_diffusion_1200.limits.toml", "signoff/nlss_diffusion.shared.toml"]
design = "build/g1200/nlss_diffusion.json"

# release 2.1: release 2.0's routed partition with cells on paths with setup slack at a higher threshold of the
# same footprint and the hold buffer trees that no corner or mode needs taken out; RTL, synthesized netlist,
# floorplan, pins and clock trees are release 2.0's
[files]
synth = "build/g1200/nlss_diffusion/1_synth.v"
def = "build/g1200/nlss_diffusion_1200_eco/final.def"
gds = "build/g1200/nlss_diffusion_1200_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1200/nlss_diffusion.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/nlss_diffusion.shift.sdc"]

# netlist and placement are left out, since removed buffers change both and logic allows them; base layers,
# since fill takes the sites that the buffers left. The nets at the removed trees are routed again on M2 to M6
[frozen]
start = "build/g1200/nlss_diffusion/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# the change's estimate, from the stage's own counts: no cell added or moved; the buffers of the trees taken
# out, 241 of 612; the cells that the threshold swaps change, 3,799; the nets that the stage gives other
# wires, 474, of which 238 at the removed trees and the rest neighbours that the router moved, and 3% for the
# nets that the removal joins, whose wires sign-off may find under the other name
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 241

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 3799

[[goal]]
figure = "nets_rerouted"
max = 488
