create_clock -name clk_hist -period 9.708 [get_ports {clk_hist}]
set_propagated_clock [get_clocks {clk_hist}]
set_input_delay 4.3 -clock [get_clocks {clk_hist}] -max [get_ports {fe_valid}]
# The block has no such port.
set_input_delay 4.3 -clock [get_clocks {clk_hist}] -max [get_ports {fe_strobe}]
