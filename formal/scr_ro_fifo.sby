[tasks]
flush rtl proof plain flush_only
strict rtl proof flush_only
words rtl proof plain
steady rtl induct
words_flags rtl proof reset_lemmas
words_pointers rtl induct reset_lemmas
words_entries rtl induct reset_lemmas
cover_reset rtl reset_lemmas
link rtl proof plain
cover rtl plain
cover_steady rtl
stopped_read rtl proof scenario flush_only
stopped_write rtl proof scenario flush_only
running_read rtl search scenario
running_write rtl search scenario
broken_prove broken proof plain
broken_steady overfull proof
broken_flags broken proof reset_lemmas
broken_pointers overfull proof reset_lemmas
broken_reset unflushed proof reset_lemmas

[options]
induct: mode prove
induct: depth 4
proof: mode prove
search: mode bmc
search: depth 40
cover: mode cover
cover: depth 50
cover_steady: mode cover
cover_steady: depth 50
cover_reset: mode cover
cover_reset: depth 60
multiclock on
proof: aigsmt z3
proof: timeout 1800

[engines]
induct: smtbmc z3
proof: abc pdr
search: smtbmc z3
cover: smtbmc z3
cover_steady: smtbmc z3
cover_reset: smtbmc z3

[script]
plain: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props
broken_steady: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D WORD_LEMMAS
steady: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D WORD_LEMMAS
reset_lemmas: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D RESET_LEMMAS
cover_steady: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D WORD_LEMMAS
strict: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D STRICT_FLUSH
stopped_read: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D STRICT_FLUSH -D SCENARIO -D SCENARIO_READ_RESET -D SCENARIO_STOPPED
stopped_write: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D STRICT_FLUSH -D SCENARIO -D SCENARIO_STOPPED
running_read: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D STRICT_FLUSH -D SCENARIO -D SCENARIO_READ_RESET
running_write: read_slang scr_sync_meta.sv scr_ro_fifo_models.sv scr_icg.sv scr_ro_fifo.sv scr_ro_fifo_props.sv --top scr_ro_fifo_props -D STRICT_FLUSH -D SCENARIO
hierarchy -top scr_ro_fifo_props
flatten

# registers on the global clock step once a global step
select -assert-min 30 a:gclk %co1 t:$dff %i
formalff -clk2ff a:gclk %co1 t:$dff %i
setattr -unset replaced_by_gclk a:gclk

# free choices: one $anyseq behind every net marked anyseq
select -assert-count 10 a:anyseq %ci1:+$buf[Y] t:$buf %i
setundef -anyseq a:anyseq %ci1:+$buf[Y] t:$buf %i

prep -top scr_ro_fifo_props

# the flush, word and link rules are proved apart, so that a failure of one leaves the others decided
flush_only: chformal -assert -remove t:$check c:push_after_flush c:pop_after_flush %u %d
words: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up
steady: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up
broken_steady: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up
link: chformal -assert -remove t:$check c:link_up %d
words_flags: chformal -assert -remove t:$check c:flag_* %d
broken_flags: chformal -assert -remove t:$check c:flag_* %d
words_pointers: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up c:pop_in_order c:sof_kept c:sof_popped c:entry_*
words_pointers: chformal -assert2assume c:flag_*
broken_pointers: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up c:pop_in_order c:sof_kept c:sof_popped c:entry_*
broken_pointers: chformal -assert2assume c:flag_*
broken_reset: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up c:pop_in_order c:sof_kept c:sof_popped c:entry_*
broken_reset: chformal -assert2assume c:flag_*
words_entries: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up
words_entries: chformal -assert2assume c:flag_* c:pointer_* c:push_not_full c:pop_not_empty c:depth_bound
cover_reset: chformal -assert -remove c:push_after_flush c:pop_after_flush c:link_up
cover_reset: chformal -assert2assume

# only the logic in the cone of a property stays, so the data bits that no property reads drop out
memory_map
simplemap
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean

[files]
scr_sync_meta.sv
scr_ro_fifo_props.sv
scr_ro_fifo_models.sv
../rtl/scr_icg.sv
rtl: ../rtl/scr_ro_fifo.sv
broken: ../build/formal/broken/scr_ro_fifo.sv
overfull: ../build/formal/overfull/scr_ro_fifo.sv
unflushed: ../build/formal/unflushed/scr_ro_fifo.sv
