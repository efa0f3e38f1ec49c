[tasks]
prove rtl
witness rtl
spacing

[options]
prove: mode prove
witness: mode bmc
witness: depth 320
spacing: mode prove
multiclock on

[engines]
prove: abc pdr
witness: abc bmc3
spacing: abc pdr

[script]
~witness: read_slang --top scr_overrun_sync_props scr_overrun_sync_models.sv scr_overrun_sync_props.sv scr_icg.sv scr_ingress.sv scr_pulse_sync.sv
witness: read_slang -D WITNESS --top scr_overrun_sync_props scr_overrun_sync_models.sv scr_overrun_sync_props.sv scr_icg.sv scr_ingress.sv scr_pulse_sync.sv
hierarchy -top scr_overrun_sync_props
flatten

# registers on the global clock step once a global step
select -assert-min 15 a:gclk %co1 t:$dff %i
formalff -clk2ff a:gclk %co1 t:$dff %i
setattr -unset replaced_by_gclk a:gclk

# free choices: one $anyseq behind every net marked anyseq (the two synchronizers' resolutions)
select -assert-count 2 a:anyseq %ci1:+$buf[Y] t:$buf %i
setundef -anyseq a:anyseq %ci1:+$buf[Y] t:$buf %i

prep -top scr_overrun_sync_props

# only the logic in the cone of a property stays, so the column data drops out
memory_map
simplemap
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean

[files]
scr_overrun_sync_models.sv
scr_overrun_sync_props.sv
../rtl/scr_icg.sv
../rtl/scr_pulse_sync.sv
rtl: ../rtl/scr_ingress.sv
spacing: ../build/formal/overrun_sync/spacing/scr_ingress.sv
