# Bad input for make speed-scoping: clk_hist at a written period whatever the
# trial asks, which the scoping run must refuse.
source [file join [file dirname [info script]] ../../constraints/func.sdc]
create_clock -name clk_hist -period 9.708 [get_ports clk_hist]
