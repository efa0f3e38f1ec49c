rtl/scr_sync.sv
rtl/scr_icg.sv
rtl/scr_reset_sync.sv
rtl/scr_soft_reset.sv
rtl/scr_pulse_sync.sv
rtl/scr_event_gate.sv
rtl/scr_clock_ctrl.sv
rtl/scr_sram_hist_macro.sv
rtl/scr_sram_hist.sv
rtl/scr_sram_prof.sv
rtl/scr_ingress.sv
rtl/scr_window_shift.sv
rtl/scr_first_photon.sv
rtl/scr_hist_rmw.sv
rtl/scr_header_buf.sv
rtl/scr_hist_readout.sv
rtl/scr_hist_ctrl.sv
rtl/scr_hist_path.sv
rtl/scr_trk_window_file.sv
rtl/scr_trk_prof_lane.sv
rtl/scr_trk_adder_tree.sv
rtl/scr_trk_divider.sv
rtl/scr_tracker.sv
rtl/scr_ro_fifo.sv
rtl/scr_ro_stream.sv
rtl/scr_ahb_regs.sv
rtl/magelang_scr.sv
