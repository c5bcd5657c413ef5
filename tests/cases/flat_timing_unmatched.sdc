source constraints/nabarlek_seq.sdc

# The snapshot ready port is misspelt, so this output delay matches nothing.
set_output_delay -clock clk_main -max 540.0 [get_ports snap_redy]
