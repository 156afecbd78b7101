include = ["signoff/nlss_diffusion.limits.toml", "signoff/nlss_diffusion.shared.toml"]
name = "nlss_diffusion_eco"
design = "designs/nlss_diffusion.json"

# release 1.2: the routed partition of release 1.0 with a port buffer on scan_en and hold repaired on the
# enable's tree in the shift mode; the RTL and the synthesized netlist are those of release 1.0
[files]
synth = "build/nlss_diffusion/1_synth.v"
def = "build/nlss_diffusion_eco/final.def"
gds = "build/nlss_diffusion_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlss_diffusion.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlss_diffusion.shift.sdc"]

# netlist is left out, since the buffers are new cells on the enable's tree, which logic allows; base layers,
# since they take free sites; the layers below M6, since the enable's nets are routed again on M1 to M5
[frozen]
start = "build/nlss_diffusion/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["V5", "M6"]

# the change's estimate: the port buffer and up to four hold buffers on the enable's branch into
# u_control.step[0], no start cell moved, sized or removed, and the nets of the enable's port and those
# branches with a few neighbours
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12
