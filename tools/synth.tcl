set options [dict create files rtl/files.f sdc constraints/func.sdc rows "" threads 8]
foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  dict set options $key $value
}
if {![dict exists $options out]} {
  error "synth.tcl: out=DIR is required"
}
set out_dir [dict get $options out]
file mkdir $out_dir
if {![dict exists $options netlist]} {
  dict set options netlist $out_dir/synth.v
}
set_thread_count [dict get $options threads]

# LIBRARIES
# The slow corner comes first, since it sets the units, and the macros follow.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# CELLS
# Every register maps to sg13g2_dfrbp_1, whose pins the scan flop sg13g2_sdfrbp_1
# shares, so that the layout swaps them one for one. The scan flops themselves
# are barred because synthesis would use their multiplexer for enables.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# SOURCES
set list_file [dict get $options files]
set list_dir [file dirname $list_file]
set sources {}
set include_dirs {}
set handle [open $list_file]
foreach line [split [read $handle] "\n"] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
      lappend include_dirs $dir
    } elseif {[file exists $word]} {
      lappend sources $word
    } else {
      lappend sources [file join $list_dir $word]
    }
  }
}
close $handle
set rtl_options [list -top magelang_scr]
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
if {[dict get $options rows] ne ""} {
  lappend rtl_options -parameter WINDOW_ROWS=[dict get $options rows]
}
read_rtl {*}$rtl_options {*}$sources

# The interrupt events' reset gates stay one cell each, which the layout finds by
# its module.
set_keep_hierarchy -ports scr_event_gate

# REGISTERS
# Registers keep their source names and polarity, and equal or constant ones
# stay, so that equivalence and scan see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# The clock gates are instantiated by the RTL and stay as written, also where an
# enable is constant.
set clock_gates {}
foreach cell [get_cells -hierarchical *u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages

# RESULTS
write_netlist [dict get $options netlist]
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 5 > $out_dir/synth_checks.txt
report_memories > $out_dir/synth_memories.txt
write_register_record $out_dir/synth_registers.tsv
