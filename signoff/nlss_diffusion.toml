include = ["signoff/nlss_diffusion.limits.toml", "signoff/nlss_diffusion.shared.toml"]
design = "designs/nlss_diffusion.json"

[files]
synth = "build/nlss_diffusion/1_synth.v"
def = "build/nlss_diffusion/final.def"
gds = "build/nlss_diffusion/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlss_diffusion.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlss_diffusion.shift.sdc"]
