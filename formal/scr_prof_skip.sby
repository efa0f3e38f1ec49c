[tasks]
lane rtl proof
lane_search rtl search
witness_skip rtl search witness
three_rows three_rows search
last_write last_write search

[options]
proof: mode prove
proof: depth 6
search: mode bmc
search: depth 60
multiclock on

[engines]
proof: smtbmc z3
search: smtbmc z3

[script]
~witness: read_slang --top scr_prof_skip_props scr_prof_skip_models.sv scr_prof_skip_props.sv scr_icg.sv scr_sram_prof.sv scr_trk_prof_lane.sv
witness: read_slang -D WITNESS_SKIP --top scr_prof_skip_props scr_prof_skip_models.sv scr_prof_skip_props.sv scr_icg.sv scr_sram_prof.sv scr_trk_prof_lane.sv
hierarchy -top scr_prof_skip_props

# registers on the global clock step once a global step
formalff -clk2ff a:gclk %co1 t:$dff %i
setattr -unset replaced_by_gclk a:gclk
prep -top scr_prof_skip_props
search: chformal -assert -remove c:lemma_*

[files]
scr_prof_skip_models.sv
scr_prof_skip_props.sv
../rtl/scr_icg.sv
../rtl/scr_sram_prof.sv
rtl: ../rtl/scr_trk_prof_lane.sv
three_rows: ../build/formal/prof_skip_three_rows/scr_trk_prof_lane.sv
last_write: ../build/formal/prof_skip_last_write/scr_trk_prof_lane.sv
