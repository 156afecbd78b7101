# setup kept in hand by the threshold swaps, and hold by the removed trees' paths, on the stage's own extracted
# wires. Sign-off reads the top's long wires up to 17 ps slower than the stage does, and flat timing reads hold
# inside the partition a few ps worse than alone and an input port of the top from the mean arrival over both
# levels' registers
REC_SETUP_AIM_nlss_diffusion := 20
REC_SETUP_AIM_nlss_top := 40
REC_HOLD_AIM_nlss_diffusion := 10
REC_HOLD_AIM_nlss_top := 8
REC_PORT_HOLD_AIM_nlss_diffusion := 1000
REC_PORT_HOLD_AIM_nlss_top := 20
REC_CROSSING_HOLD_AIM_nlss_diffusion := 10
REC_CROSSING_HOLD_AIM_nlss_top := 17
REC_ESTIMATE_GUARD := 2
REC_TRIES := 3
