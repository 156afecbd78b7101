# registers and clock gates whose next state the change of release 1.1 touches

# register port: the new register and its gate, the read data bits that it shows, and both responses
u_regs.percentile*
u_regs.u_percentile_gate.u_icg
u_regs.s_axil_rdata[0]*
u_regs.s_axil_rdata[1]*
u_regs.s_axil_rdata[2]*
u_regs.s_axil_rdata[3]*
u_regs.rresp_error*
u_regs.bresp_error*

# sequencer: the pass's copy of P
u_sequencer.load_percentile*

# histogram: the lower half of the balance and its carries
u_histogram.balance_low*
u_histogram.balance_carry*
