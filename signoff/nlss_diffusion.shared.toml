# port budgets as the specification derives them from the top's, section "Partition port budgets"
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]               # configuration from the sequencer, across the south strip

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]               # synchronized reset from the top's reset tree

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]               # router hop registers and the histogram, through the channels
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

# the line buffers, and the top's macros that the bench runs around the partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# the partition counts each row by cfg_width, so the row end that the stream carries is not read
[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the partition takes exactly cfg_width times cfg_height beats and ends each row by its own column count (interface specification, section Partition ports); in_last comes with the stream from the router and carries nothing that the partition needs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement; the RTL declares the scan ports and ties the outputs low"
