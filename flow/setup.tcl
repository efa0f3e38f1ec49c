# PATHS
set design magelang_scr
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results_dir [setting RESULTS_DIR $repo_dir/build/$design]
set sdc_file [setting SDC_FILE $repo_dir/constraints/func.sdc]
set shift_sdc_file [setting SHIFT_SDC $repo_dir/constraints/shift.sdc]
file mkdir $results_dir
set_thread_count [setting NUM_CORES 8]

# LIBRARIES
set hist_master RM_IHPSG13_2P_512x32_c2_bm_bist
set prof_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $sram_dir/lef/$hist_master.lef $sram_dir/lef/$prof_master.lef]

set corners [setting CORNERS {slow fast}]
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set macro_libs {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner_libs [dict create]
foreach corner $corners {
  dict lappend corner_libs $corner $platform_dir/lib/[dict get $cell_libs $corner].lib
  foreach master [list $hist_master $prof_master] {
    dict lappend corner_libs $corner $sram_dir/lib/${master}_[dict get $macro_libs $corner].lib
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Clock gates are instantiated by the RTL only, so repair never adds one.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Stages after the tree read the constraints with propagated clocks. With the
# extraction rules loaded, estimates foretell the extracted wires, so the tree is
# balanced on the delays that sign-off will see.
proc load_stage {stage} {
  read_db $::results_dir/$stage.odb
  set ::clock_tree_built [expr {$stage in {cts route eco_1 eco final}}]
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  set_dont_use $::dont_use_cells
}

# Repairs after the tree time both modes, because the functional constraints
# hold scan_en and the chain inputs constant and leave the chains to shift.
proc load_modes {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
  }
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# The root gate of a stoppable clock is the clock gate that its port drives. A
# spare branch's gate on clk_ahb, which has no root gate, is not one.
proc root_gate {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && ![string match spare_gate_* [$inst getName]]} {
      return $inst
    }
  }
  error "no clock gate on $port"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}
