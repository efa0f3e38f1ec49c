[tasks]
prove rtl
witness rtl
column_count
entry_clock

[options]
prove: mode prove
prove: depth 4
witness: mode bmc
witness: depth 80
column_count: mode bmc
column_count: depth 20
entry_clock: mode bmc
entry_clock: depth 80
multiclock on

[engines]
prove: smtbmc z3
witness: abc bmc3
column_count: smtbmc z3
entry_clock: abc bmc3

[script]
~witness: read_slang --top scr_window_reset_props scr_window_reset_models.sv scr_window_reset_props.sv scr_icg.sv scr_sram_prof.sv scr_ingress.sv scr_trk_window_file.sv scr_trk_window_file_mutant.sv scr_trk_prof_lane.sv scr_trk_adder_tree.sv scr_trk_divider.sv scr_tracker.sv
witness: read_slang -D WITNESS --top scr_window_reset_props scr_window_reset_models.sv scr_window_reset_props.sv scr_icg.sv scr_sram_prof.sv scr_ingress.sv scr_trk_window_file.sv scr_trk_window_file_mutant.sv scr_trk_prof_lane.sv scr_trk_adder_tree.sv scr_trk_divider.sv scr_tracker.sv
hierarchy -top scr_window_reset_props

# registers on the global clock step once a global step
formalff -clk2ff a:gclk %co1 t:$dff %i
setattr -unset replaced_by_gclk a:gclk

# The fit's start row and miss count are free, and so is the clear's address, so the clear may end at any
# edge after the first. Both widen what the proof covers.
cutpoint w:u_tracker.new_start w:u_tracker.new_miss w:u_tracker.clear_addr
prep -top scr_window_reset_props
~prove: chformal -assert -remove c:*lemma_*
witness: chformal -assert -remove c:*same_*

memory_map
simplemap
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean

[files]
scr_window_reset_models.sv
scr_window_reset_props.sv
../rtl/scr_icg.sv
../rtl/scr_sram_prof.sv
../rtl/scr_trk_prof_lane.sv
../rtl/scr_trk_adder_tree.sv
../rtl/scr_trk_divider.sv
../rtl/scr_tracker.sv
rtl: ../rtl/scr_ingress.sv
rtl: ../rtl/scr_trk_window_file.sv
rtl: ../build/formal/window_reset/rtl/scr_trk_window_file_mutant.sv
column_count: ../build/formal/window_reset/column_count/scr_ingress.sv
column_count: ../rtl/scr_trk_window_file.sv
column_count: ../build/formal/window_reset/column_count/scr_trk_window_file_mutant.sv
entry_clock: ../rtl/scr_ingress.sv
entry_clock: ../build/formal/window_reset/entry_clock/scr_trk_window_file.sv
entry_clock: ../build/formal/window_reset/entry_clock/scr_trk_window_file_mutant.sv
