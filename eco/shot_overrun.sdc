# SHOT_OVERRUN CROSSING
# The overrun toggle (spare_40_flop0 on clk_hist) feeds the first stage of its
# synchronizer (spare_39_flop0 on clk_ahb). The wire is bounded by one clk_hist
# period and has no hold check, exactly as the FRAME_EXTENDED toggle's.
set_max_delay 9.708 -ignore_clock_latency -from [get_cells spare_40_flop0] -to [get_pins spare_39_flop0/D]
set_false_path -hold -from [get_cells spare_40_flop0] -to [get_pins spare_39_flop0/D]
