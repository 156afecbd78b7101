include = ["signoff/nlss_top_1200.limits.toml", "signoff/nlss_top.bumps.toml", "signoff/nlss_top.shared.toml"]
design = "build/g1200/nlss_top.json"

# the 1.2 GHz grade: release 1.1's sources as the build copies them, with the grade's own patches, laid out
# anew at 833.3 ps in release 1.0's outline
[files]
synth = "build/g1200/nlss_top/1_synth.v"
def = "build/g1200/nlss_top/final.def"
gds = "build/g1200/nlss_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1200/nlss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/nlss_top.shift.sdc"]

# the grade's partition, placed four times, with its abstract, timing views and whole run
[[macro]]
name = "nlss_diffusion"
lef = "build/g1200/nlss_top/nlss_diffusion.lef"
gds = "build/g1200/nlss_diffusion/final.gds"
lib = { slow = "build/g1200/nlss_diffusion/final_slow.lib", typical = "build/g1200/nlss_diffusion/final_typical.lib", fast = "build/g1200/nlss_diffusion/final_fast.lib" }
report = "build/signoff/nlss_diffusion_1200/report.json"
