# Magelang-SCR: the specification's limits for the block level
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                       # ceiling: twice the planned 30,000 instances

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1 and TopMetal2

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_hist"]
modes = ["func"]
period_ns = 9.708                   # 103 MHz
uncertainty_ns = [0.05, 0.292]      # 50 ps hold, 3% setup

[[timing.clock]]
name = ["clk_ro"]
modes = ["func"]
period_ns = 13.333                  # 75 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_ahb"]
modes = ["func"]
period_ns = 20.0                    # 50 MHz
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # 25 MHz on every chain
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fe_*"]                     # front-end column bus, north edge
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["ro_*"]                     # readout stream, south edge
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ahb_*", "ctl_*", "rst_*"]  # register port, resets and stop handshakes, west edge
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_shots_per_second"   # FIGURE shots_per_second of the workload run
min = 1600000

# OUTLINE
# 53 % starting utilization at 1.4:1. Releases 1.0 to 4.0: the outline fixed at RTL freeze, die
# 2,364.00 x 1,697.22 um (4,012,229 um2). Release 5.0: the outline that 53 % gives for release 4.0's
# twelve-macro instances (2,238,852 um2), core about 2,431.68 x 1,738.80 um, die about 2,451.84 x
# 1,761.48 um (4,318,867 um2) on the row and site grid, with about one row of headroom.
[[goal]]
figure = "die_area_um2"
max = 4330000
