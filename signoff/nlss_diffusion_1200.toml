include = ["signoff/nlss_diffusion_1200.limits.toml", "signoff/nlss_diffusion.shared.toml"]
design = "build/g1200/nlss_diffusion.json"

# the 1.2 GHz grade: release 1.1's sources as the build copies them, with the grade's own patches, laid out
# anew at 833.3 ps
[files]
synth = "build/g1200/nlss_diffusion/1_synth.v"
def = "build/g1200/nlss_diffusion/final.def"
gds = "build/g1200/nlss_diffusion/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1200/nlss_diffusion.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/nlss_diffusion.shift.sdc"]
