# PERIODS
# Every crossing bound below is derived from the functional periods.
source [file join [file dirname [info script]] periods.sdc]
# Stop and reset pins carry the AHB side's 10 ns input delay ahead of their bound.
set pin_input_delay 10.0

# CLOCKS
create_clock -name clk_hist -period $hist_period [get_ports clk_hist]
create_clock -name clk_ro -period $ro_period [get_ports clk_ro]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 0.292 [get_clocks clk_hist]
set_clock_uncertainty -setup 0.400 [get_clocks clk_ro]
set_clock_uncertainty -setup 0.600 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: test mode off, so the clock gates follow their enables and the domain resets their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no shift, so every flop loads its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the chain inputs are held at 0 by the integration.
set_case_analysis 0 [get_ports scan_in*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_hist clk_ro clk_ahb}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# FRONT-END COLUMN BUS
set hist_outside [at_mean_arrival clk_hist]
set_input_delay {*}$hist_outside -max 4.3 [get_ports fe_*]
set_input_delay {*}$hist_outside -min 0.0 [get_ports fe_*]

# READOUT STREAM
set ro_outside [at_mean_arrival clk_ro]
set_input_delay {*}$ro_outside -max 6.0 [get_ports ro_tready]
set_input_delay {*}$ro_outside -min 0.0 [get_ports ro_tready]
set_output_delay {*}$ro_outside -max 6.0 [get_ports -filter {direction == output} ro_*]
set_output_delay {*}$ro_outside -min 0.0 [get_ports -filter {direction == output} ro_*]

# REGISTER PORT, STOP HANDSHAKES AND RESETS
set ahb_outside [at_mean_arrival clk_ahb]
set_input_delay {*}$ahb_outside -max 10.0 [get_ports -filter {direction == input} {ahb_* ctl_* rst_*}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports -filter {direction == input} {ahb_* ctl_* rst_*}]
set_output_delay {*}$ahb_outside -max 10.0 [get_ports -filter {direction == output} {ahb_* ctl_*}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports -filter {direction == output} {ahb_* ctl_*}]

# CROSSINGS
# Each bound runs from the launching flop or pin to the first capturing flop, without clock skew. Hold
# is not checked between asynchronous clocks, except from a clocked pin.

# clk_hist to clk_ro
# Write pointer: Gray bits settle within one clk_hist period, so at most one is in flight at a sample.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_ro_fifo.write_gray[*}] -to [get_pins u_ro_fifo.u_write_gray_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ro_fifo.write_gray[*}] -to [get_pins u_ro_fifo.u_write_gray_sync.stage1*/D]
# Flush confirm: a single bit through its synchronizer, within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_ro_fifo.write_confirm$*}] -to [get_pins u_ro_fifo.u_write_confirm_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ro_fifo.write_confirm$*}] -to [get_pins u_ro_fifo.u_write_confirm_sync.stage1*/D]
# FIFO words: written before their pointer moves and read two clk_ro edges after it is seen, so one clk_ro period holds.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ro_fifo.memory[*}] -to [get_clocks clk_ro]
set_false_path -hold -from [get_cells {u_ro_fifo.memory[*}] -to [get_clocks clk_ro]

# clk_ro to clk_hist
# Read pointer: Gray bits settle within one clk_ro period.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ro_fifo.read_gray[*}] -to [get_pins u_ro_fifo.u_read_gray_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ro_fifo.read_gray[*}] -to [get_pins u_ro_fifo.u_read_gray_sync.stage1*/D]
# Flush confirm: a single bit through its synchronizer, within one clk_ro period.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ro_fifo.read_confirm$*}] -to [get_pins u_ro_fifo.u_read_confirm_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ro_fifo.read_confirm$*}] -to [get_pins u_ro_fifo.u_read_confirm_sync.stage1*/D]

# clk_hist to clk_ahb
# Stop acknowledge, commit acknowledge, frame-extended and shot-overrun toggles: single bits through scr_sync, within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_hist_clock.stop_ack$* u_hist_path.u_ctrl.cfg_ack$* u_frame_extended_sync.src_toggle$* u_shot_overrun_sync.src_toggle$*}] -to [get_pins {u_ahb_regs.u_hist_ack_sync.stage1*/D u_ahb_regs.u_cfg_ack_sync.stage1*/D u_frame_extended_sync.u_toggle_sync.stage1*/D u_shot_overrun_sync.u_toggle_sync.stage1*/D}]
set_false_path -hold -from [get_cells {u_hist_clock.stop_ack$* u_hist_path.u_ctrl.cfg_ack$* u_frame_extended_sync.src_toggle$* u_shot_overrun_sync.src_toggle$*}] -to [get_pins {u_ahb_regs.u_hist_ack_sync.stage1*/D u_ahb_regs.u_cfg_ack_sync.stage1*/D u_frame_extended_sync.u_toggle_sync.stage1*/D u_shot_overrun_sync.u_toggle_sync.stage1*/D}]

# clk_ro to clk_ahb
# Stop acknowledge and frame-sent toggle: single bits through scr_sync, within one clk_ro period.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ro_clock.stop_ack$* u_frame_sent_sync.src_toggle$*}] -to [get_pins {u_ahb_regs.u_ro_ack_sync.stage1*/D u_frame_sent_sync.u_toggle_sync.stage1*/D}]
set_false_path -hold -from [get_cells {u_ro_clock.stop_ack$* u_frame_sent_sync.src_toggle$*}] -to [get_pins {u_ahb_regs.u_ro_ack_sync.stage1*/D u_frame_sent_sync.u_toggle_sync.stage1*/D}]

# clk_ahb to clk_hist
# Commit request: a toggle through scr_sync, within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_ahb_regs.cfg_req$*}] -to [get_pins u_hist_path.u_ctrl.u_req_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ahb_regs.cfg_req$*}] -to [get_pins u_hist_path.u_ctrl.u_req_sync.stage1*/D]
# Frame-extended and shot-overrun toggles shown back to their source: single bits through scr_sync, within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_frame_extended_sync.u_toggle_sync.q$* u_shot_overrun_sync.u_toggle_sync.q$*}] -to [get_pins {u_frame_extended_sync.u_seen_sync.stage1*/D u_shot_overrun_sync.u_seen_sync.stage1*/D}]
set_false_path -hold -from [get_cells {u_frame_extended_sync.u_toggle_sync.q$* u_shot_overrun_sync.u_toggle_sync.q$*}] -to [get_pins {u_frame_extended_sync.u_seen_sync.stage1*/D u_shot_overrun_sync.u_seen_sync.stage1*/D}]
# Configuration hold registers: stable while the request is pending and taken at a frame boundary, within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_ahb_regs.frame_shots_hold[* u_ahb_regs.trk_ctrl_hold[* u_ahb_regs.cfg_gen[*}] -to [get_clocks clk_hist]
set_false_path -hold -from [get_cells {u_ahb_regs.frame_shots_hold[* u_ahb_regs.trk_ctrl_hold[* u_ahb_regs.cfg_gen[*}] -to [get_clocks clk_hist]
# Soft stop: the restart count from the CTRL flop's edge, within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_ahb_regs.hist_stop$*}] -to [get_pins u_hist_clock.u_soft_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ahb_regs.hist_stop$*}] -to [get_pins u_hist_clock.u_soft_sync.stage1*/D]
# Soft reset: the pulse reaches the hist reset synchronizer within one clk_hist period, as the soft stop does.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_hist_soft_reset.active$*}] -to [get_pins u_hist_reset_sync.u_release.*/RESET_B]
set_false_path -hold -from [get_cells {u_hist_soft_reset.active$*}] -to [get_pins u_hist_reset_sync.u_release.*/RESET_B]
# Stop pin: its 10 ns input delay plus one clk_hist period, the spare cycle of the restart count.
set_max_delay [expr {$pin_input_delay + $hist_period}] -ignore_clock_latency -from [get_ports ctl_hist_stop_req] -to [get_pins u_hist_clock.u_pin_sync.stage1*/D]
# Reset pin: its 10 ns input delay plus one clk_hist period before the synchronizer counts its edges.
set_max_delay [expr {$pin_input_delay + $hist_period}] -ignore_clock_latency -from [get_ports rst_hist_n] -to [get_pins u_hist_reset_sync.u_release.*/RESET_B]
# Ro soft reset into the clk_hist copy for the FIFO's write-side link flags: within one clk_hist period.
set_max_delay $hist_period -ignore_clock_latency -from [get_cells {u_ro_soft_reset.active$*}] -to [get_pins u_ro_reset_hist_sync.u_release.*/RESET_B]
set_false_path -hold -from [get_cells {u_ro_soft_reset.active$*}] -to [get_pins u_ro_reset_hist_sync.u_release.*/RESET_B]
# Ro reset pin into the clk_hist copy for the FIFO's write-side link flags: its 10 ns input delay plus one clk_hist period.
set_max_delay [expr {$pin_input_delay + $hist_period}] -ignore_clock_latency -from [get_ports rst_ro_n] -to [get_pins u_ro_reset_hist_sync.u_release.*/RESET_B]

# clk_ahb to clk_ro
# Soft stop: within one clk_ro period of the CTRL flop's edge.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ahb_regs.ro_stop$*}] -to [get_pins u_ro_clock.u_soft_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ahb_regs.ro_stop$*}] -to [get_pins u_ro_clock.u_soft_sync.stage1*/D]
# Frame-sent toggle shown back to its source: within one clk_ro period.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_frame_sent_sync.u_toggle_sync.q$*}] -to [get_pins u_frame_sent_sync.u_seen_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_frame_sent_sync.u_toggle_sync.q$*}] -to [get_pins u_frame_sent_sync.u_seen_sync.stage1*/D]
# Soft reset: within one clk_ro period, as the soft stop.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ro_soft_reset.active$*}] -to [get_pins u_ro_reset_sync.u_release.*/RESET_B]
set_false_path -hold -from [get_cells {u_ro_soft_reset.active$*}] -to [get_pins u_ro_reset_sync.u_release.*/RESET_B]
# Stop pin: its 10 ns input delay plus one clk_ro period.
set_max_delay [expr {$pin_input_delay + $ro_period}] -ignore_clock_latency -from [get_ports ctl_ro_stop_req] -to [get_pins u_ro_clock.u_pin_sync.stage1*/D]
# Reset pin: its 10 ns input delay plus one clk_ro period.
set_max_delay [expr {$pin_input_delay + $ro_period}] -ignore_clock_latency -from [get_ports rst_ro_n] -to [get_pins u_ro_reset_sync.u_release.*/RESET_B]
# Hist soft reset into the clk_ro copy for the FIFO's read-side link flags: within one clk_ro period.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_hist_soft_reset.active$*}] -to [get_pins u_hist_reset_ro_sync.u_release.*/RESET_B]
set_false_path -hold -from [get_cells {u_hist_soft_reset.active$*}] -to [get_pins u_hist_reset_ro_sync.u_release.*/RESET_B]
# Hist reset pin into the clk_ro copy for the FIFO's read-side link flags: its 10 ns input delay plus one clk_ro period.
set_max_delay [expr {$pin_input_delay + $ro_period}] -ignore_clock_latency -from [get_ports rst_hist_n] -to [get_pins u_hist_reset_ro_sync.u_release.*/RESET_B]
