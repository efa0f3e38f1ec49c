# SHOT_OVERRUN CROSSING, RTL NAMES
# The same bound as eco/shot_overrun.sdc for the synthesis of the patched copy,
# whose netlist still carries the RTL's register names.
set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_shot_overrun_sync.src_toggle$*}] -to [get_pins u_shot_overrun_sync.u_toggle_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_shot_overrun_sync.src_toggle$*}] -to [get_pins u_shot_overrun_sync.u_toggle_sync.stage1*/D]
