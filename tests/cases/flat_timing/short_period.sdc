# The receive clock at 500 ps instead of 909 ps; flat_timing.tcl must report negative setup slack and exit 1.
create_clock -name rx_clk -period 500 [get_ports rx_clk]
