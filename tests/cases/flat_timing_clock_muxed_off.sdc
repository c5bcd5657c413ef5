source build/handoff/nabarlek_seq/nabarlek_seq_func_ss.sdc

# test_mode is held at 1, so both clock muxes select scan_clk, which this
# mode does not define, and every register behind them gets no clock edge.
set_case_analysis 1 [get_ports test_mode]
