include = ["signoff/nlss_top.limits.toml", "signoff/nlss_top.bumps.toml"]
design = "designs/nlss_top.json"
related_clocks = [["clk", "reg_clk"]]

# timing views of the partition: final, or 6_place for a trial against the placed partition
[vars]
partition = "final"

[files]
synth = "build/nlss_top/1_synth.v"
def = "build/nlss_top/final.def"
gds = "build/nlss_top/final.gds"

# drivers, loads, scan ports and the shift mode, beside the locked budgets
[[timing.port]]
name = "cand_*"
modes = ["func", "shift"]
load_ff = 4                         # the abutting feature block

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]               # scan ports, timed at the core clock
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]               # scan shift, 40% of the shift period
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[mode]]
name = "func"
sdc = ["constraints/nlss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlss_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# the hardened partition, placed four times; the top is laid out with an abstract of the routed partition
# whose wires stay exact along its pin row
[[macro]]
name = "nlss_diffusion"
lef = "build/nlss_top/nlss_diffusion.lef"
gds = "build/nlss_diffusion/final.gds"
lib = { slow = "build/nlss_diffusion/${partition}_slow.lib", typical = "build/nlss_diffusion/${partition}_typical.lib", fast = "build/nlss_diffusion/${partition}_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through nlss_reset_sync in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the test mode hands the reset pins straight to the synchronized resets, and the tester holds them released"

# the register port answers OKAY or SLVERR only, and ignores the protection bits and the two low address
# bits; the router counts each row by the descriptor's width
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port gives OKAY (0) or SLVERR (2) only, never EXOKAY or DECERR (interface specification, section Registers), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the register map ignores the two low address bits and the protection bits (interface specification, sections Top ports and Registers)"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "a pass takes exactly width times height input beats and the router ends each row by the descriptor's width; tlast on input beats is not checked (specification, section Passes and pixels)"

# the top's chains are stitched after placement into the partitions' first scan inputs, which the RTL
# feeds from the scan ports; they act only with scan_en at 1
[[inserted]]
hold = { scan_en = 0, "u_diffusion*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement; the RTL declares the scan ports and ties the outputs low"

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
