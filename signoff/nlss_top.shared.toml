related_clocks = [["clk", "reg_clk"]]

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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
