`verilator_config
tracing_off -file "*/asap7sc7p5t_*"
