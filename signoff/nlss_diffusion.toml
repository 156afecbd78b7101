include = ["signoff/nlss_diffusion.limits.toml", "signoff/nlss_diffusion.shared.toml"]

[files]
synth = "build/nlss_diffusion/1_synth.v"
def = "build/nlss_diffusion/final.def"
gds = "build/nlss_diffusion/final.gds"
