# Copies a layout with the lead taken from some HIST macros: each named macro's
# lead buffers are removed and its clock gate's CLK pin goes onto the leaf net of
# its memory's capture register rd_data[0], so the macro clock lags the capture
# registers by the gate's delay. MACROS lists the macros as INDEX:HALF (such as
# "0:hi 2:lo"). The moved pin has no wire of its own, so the extraction leaves
# it out of the leaf's network and the check times it at the leaf's driver.
# With TARGET=spine the pin goes instead onto its pair's channel spine, ahead of
# the lead buffers, so the macro clock leads by more than its window.
# Usage: openroad -no_init -exit tests/cases/hist_gate_on_leaf.tcl, with DEF (the
# layout), OUT (the copy), MACROS and optionally TARGET in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Instances by name as the timer prints it, without the DEF's escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_instance {pattern} {
  set found [dict values [dict filter $::instances key $pattern]]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

if {![llength $::env(MACROS)]} {
  error "MACROS names no macro"
}
foreach macro $::env(MACROS) {
  if {![regexp {^([0-3]):(lo|hi)$} $macro -> index half]} {
    error "not a HIST macro: $macro"
  }
  set prefix "u_hist_path.g_rmw\\\[$index\\\].u_rmw"
  set gate [find_instance $prefix.u_sram.u_$half.u_icg.u_cell]
  set capture [find_instance "$prefix.rd_data\\\[0\\\]*"]
  set leaf [[$capture findITerm CLK] getNet]
  if {[info exists ::env(TARGET)] && $::env(TARGET) eq "spine"} {
    set spine [find_instance "clk_hist_spine_[expr {$index / 2}]*"]
    set leaf [[$spine findITerm X] getNet]
  } elseif {[info exists ::env(TARGET)] && $::env(TARGET) ne "leaf"} {
    error "TARGET is leaf or spine, not $::env(TARGET)"
  }
  set pin [$gate findITerm CLK]
  set from [[$pin getNet] getName]
  $pin disconnect

  # Lead buffers carry the macro's number in the tree stage's order, lo before hi
  set number [expr {2 * $index + ($half eq "hi")}]
  set removed {}
  foreach inst [$block getInsts] {
    if {[string match lead_buffer_${number}_* [$inst getName]]} {
      lappend removed [$inst getName]
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }

  $pin connect $leaf
  puts "moved u_hist_path.g_rmw\[$index\] $half: [string map {\\ {}} [$gate getName]]/CLK from $from to net\
    [$leaf getName], lead buffers removed:\
    [expr {[llength $removed] ? [join $removed {, }] : "none"}]"
}
write_def $::env(OUT)
