# Bad input for make speed-scoping: clk_hist at a written period that no grade
# asks for, which every session must refuse.
source [file join [file dirname [info script]] ../../constraints/func.sdc]
create_clock -name clk_hist -period 10.0 [get_ports clk_hist]
