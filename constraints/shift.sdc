# PERIODS
# Every crossing bound below is derived from the functional periods.
source [file join [file dirname [info script]] periods.sdc]
# Stop and reset pins carry the AHB side's 10 ns input delay ahead of their bound.
set pin_input_delay 10.0

# CLOCKS
# Shift runs every chain at 25 MHz.
create_clock -name clk_hist -period 40.0 [get_ports clk_hist]
create_clock -name clk_ro -period 40.0 [get_ports clk_ro]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 1.200 [all_clocks]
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
# Test mode: every clock gate open, the domain resets held released and the macros disabled.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every flop loads its SCD input from the chain.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_hist clk_ro clk_ahb}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# CLK_HIST PORTS
# Chains 0 to 5 and the front-end column bus
set hist_outside [at_mean_arrival clk_hist]
set hist_inputs [get_ports {fe_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set hist_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$hist_outside -max 10.0 $hist_inputs
set_input_delay {*}$hist_outside -min 0.0 $hist_inputs
set_output_delay {*}$hist_outside -max 10.0 $hist_outputs
set_output_delay {*}$hist_outside -min 0.0 $hist_outputs

# CLK_RO PORTS
# Chain 6 and the readout stream
set ro_outside [at_mean_arrival clk_ro]
set ro_inputs [get_ports {ro_tready scan_in[6]}]
set ro_outputs [get_ports -filter {direction == output} {ro_* scan_out[6]}]
set_input_delay {*}$ro_outside -max 10.0 $ro_inputs
set_input_delay {*}$ro_outside -min 0.0 $ro_inputs
set_output_delay {*}$ro_outside -max 10.0 $ro_outputs
set_output_delay {*}$ro_outside -min 0.0 $ro_outputs

# CLK_AHB PORTS
# Chain 7, the register port, the stop handshakes and the resets
set ahb_outside [at_mean_arrival clk_ahb]
set ahb_inputs [get_ports -filter {direction == input} {ahb_* ctl_* rst_* scan_in[7]}]
set ahb_outputs [get_ports -filter {direction == output} {ahb_* ctl_* scan_out[7]}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# CROSSINGS
# The functional crossings keep their bounds in shift, since the flops' D inputs stay timed there.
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
# The soft reset pulses have no path here, since scan_mode holds them off both reset synchronizers.
# Stop pin: its 10 ns input delay plus one clk_hist period, the spare cycle of the restart count.
set_max_delay [expr {$pin_input_delay + $hist_period}] -ignore_clock_latency -from [get_ports ctl_hist_stop_req] -to [get_pins u_hist_clock.u_pin_sync.stage1*/D]
# Reset pin: its 10 ns input delay plus one clk_hist period before the synchronizer counts its edges.
set_max_delay [expr {$pin_input_delay + $hist_period}] -ignore_clock_latency -from [get_ports rst_hist_n] -to [get_pins u_hist_reset_sync.u_release.*/RESET_B]
# Ro reset pin into the clk_hist copy for the FIFO's write-side link flags: its 10 ns input delay plus one clk_hist period.
set_max_delay [expr {$pin_input_delay + $hist_period}] -ignore_clock_latency -from [get_ports rst_ro_n] -to [get_pins u_ro_reset_hist_sync.u_release.*/RESET_B]

# clk_ahb to clk_ro
# Soft stop: within one clk_ro period of the CTRL flop's edge.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_ahb_regs.ro_stop$*}] -to [get_pins u_ro_clock.u_soft_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_ahb_regs.ro_stop$*}] -to [get_pins u_ro_clock.u_soft_sync.stage1*/D]
# Frame-sent toggle shown back to its source: within one clk_ro period.
set_max_delay $ro_period -ignore_clock_latency -from [get_cells {u_frame_sent_sync.u_toggle_sync.q$*}] -to [get_pins u_frame_sent_sync.u_seen_sync.stage1*/D]
set_false_path -hold -from [get_cells {u_frame_sent_sync.u_toggle_sync.q$*}] -to [get_pins u_frame_sent_sync.u_seen_sync.stage1*/D]
# Stop pin: its 10 ns input delay plus one clk_ro period.
set_max_delay [expr {$pin_input_delay + $ro_period}] -ignore_clock_latency -from [get_ports ctl_ro_stop_req] -to [get_pins u_ro_clock.u_pin_sync.stage1*/D]
# Reset pin: its 10 ns input delay plus one clk_ro period.
set_max_delay [expr {$pin_input_delay + $ro_period}] -ignore_clock_latency -from [get_ports rst_ro_n] -to [get_pins u_ro_reset_sync.u_release.*/RESET_B]
# Hist reset pin into the clk_ro copy for the FIFO's read-side link flags: its 10 ns input delay plus one clk_ro period.
set_max_delay [expr {$pin_input_delay + $ro_period}] -ignore_clock_latency -from [get_ports rst_hist_n] -to [get_pins u_hist_reset_ro_sync.u_release.*/RESET_B]
