include = ["signoff/nlss_top.limits.toml", "signoff/nlss_top.bumps.toml", "signoff/nlss_top.shared.toml"]
design = "designs/nlss_top.json"

[files]
synth = "build/nlss_top/1_synth.v"
def = "build/nlss_top/final.def"
gds = "build/nlss_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlss_top.shift.sdc"]

# timing views of the partition: final, or 6_place for a trial against the placed partition
[vars]
partition = "final"

# the hardened partition, placed four times; the top is laid out with an abstract of the routed partition
# whose wires stay exact along its pin row
[[macro]]
name = "nlss_diffusion"
lef = "build/nlss_top/nlss_diffusion.lef"
gds = "build/nlss_diffusion/final.gds"
lib = { slow = "build/nlss_diffusion/${partition}_slow.lib", typical = "build/nlss_diffusion/${partition}_typical.lib", fast = "build/nlss_diffusion/${partition}_fast.lib" }

# bad inputs of the bench's register, strobe and k checks, each caught by the run named
[[fault]]
patch = "tests/cases/bench_faults/port_reset_state.patch"
fails = "bench:run/test=reset_reg,seed=2"

[[fault]]
patch = "tests/cases/bench_faults/control_strobe.patch"
fails = "bench:run/test=crossing"

[[fault]]
patch = "tests/cases/bench_faults/shift_strobe.patch"
fails = "bench:run/test=crossing"

[[fault]]
patch = "tests/cases/bench_faults/camera4_frame_start.patch"
fails = "bench:run/test=cameras"

[[fault]]
patch = "tests/cases/bench_faults/reciprocal_bin3.patch"
fails = "bench:run/test=cameras"

[[fault]]
patch = "tests/cases/bench_faults/reciprocal_bin2.patch"
fails = "bench:run/test=cameras"

# bad inputs of the own gating check, which binds its rules into the design beside the bench's runs
[[fault]]
patch = "tests/cases/bench_faults/root_gate_free.patch"
command = "make check-gating"
says = "partition clock with no pass"

[[fault]]
patch = "tests/cases/bench_faults/root_gate_hold.patch"
command = "make check-gating"
says = "root gate closed in the reset hold"

[[fault]]
patch = "tests/cases/bench_faults/fine_gate_reset.patch"
command = "make check-gating"
says = "fine gate closed in a partition reset"
