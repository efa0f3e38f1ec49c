[tasks]
unit0 rtl proof
unit1 rtl proof
unit2 rtl proof
unit3 rtl proof
after_clear rtl search
witness_read_out rtl witness
witness_upper rtl witness
low_half low_half search
one_stage_early early search

[options]
proof: mode prove
proof: depth 6
search: mode bmc
search: depth 200
witness: mode bmc
witness: depth 300
multiclock on

[engines]
proof: smtbmc z3
search: abc bmc3
witness: abc bmc3

[script]
unit0: read_slang -D CHECK_UNIT=0 --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
unit1: read_slang -D CHECK_UNIT=1 --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
unit2: read_slang -D CHECK_UNIT=2 --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
unit3: read_slang -D CHECK_UNIT=3 --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
search: read_slang -D CHECK_UNIT=0 -D SHORT_CLEAR --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
witness_read_out: read_slang -D CHECK_UNIT=0 -D SHORT_CLEAR -D WITNESS_READ_OUT --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
witness_upper: read_slang -D CHECK_UNIT=0 -D SHORT_CLEAR -D WITNESS_UPPER --top scr_hist_clear_props scr_hist_clear_models.sv scr_hist_clear_props.sv scr_sync.sv scr_icg.sv scr_sram_hist_macro.sv scr_sram_hist.sv scr_ingress.sv scr_window_shift.sv scr_first_photon.sv scr_hist_rmw.sv scr_header_buf.sv scr_hist_readout.sv scr_hist_ctrl.sv scr_hist_path.sv
hierarchy -top scr_hist_clear_props

# registers on the global clock step once a global step
formalff -clk2ff a:gclk %co1 t:$dff %i
setattr -unset replaced_by_gclk a:gclk

# window rows are free, so the first-photon bins and hits are too
cutpoint w:u_path.win_hit w:u_path.win_bin

# The searches skip the 1,024 cycles of the hist reset's clear: its address is free and the watched word
# starts at zero, which is where the full clear leaves it.
search: cutpoint w:u_path.u_readout.clear_addr
witness: cutpoint w:u_path.u_readout.clear_addr
prep -top scr_hist_clear_props
search: chformal -assert -remove c:*lemma_*
witness: chformal -assert -remove c:*lemma_* c:*first_count_* c:*skipped_* c:*zero_three_*

memory_map
simplemap
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean

[files]
scr_hist_clear_models.sv
scr_hist_clear_props.sv
../rtl/scr_sync.sv
../rtl/scr_icg.sv
../rtl/scr_sram_hist_macro.sv
../rtl/scr_sram_hist.sv
../rtl/scr_ingress.sv
../rtl/scr_window_shift.sv
../rtl/scr_first_photon.sv
../rtl/scr_hist_rmw.sv
../rtl/scr_header_buf.sv
rtl: ../rtl/scr_hist_readout.sv
low_half: ../build/formal/hist_clear_low_half/scr_hist_readout.sv
early: ../build/formal/hist_clear_one_stage_early/scr_hist_readout.sv
../rtl/scr_hist_ctrl.sv
../rtl/scr_hist_path.sv

