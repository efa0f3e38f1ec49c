# Copies a layout with each HIST macro's clock gate tapped higher on the clk_hist
# tree, which gives its macro a lead over the capture registers. TAPS holds one
# entry for each of g_rmw[0] to [3] (default 1 1 1 1): N moves the gate's CLK pin
# N buffers up, from its net to the input net of that net's driver, and N:CELL
# also puts a buffer of master CELL, placed on the gate, between that net and the
# pin. The routing stays, so the moved pin and an added buffer have no wires of
# their own. STRIP=1 removes every net's routing, so that the check times
# placement estimates on this copy and on one with TAPS="0 0 0 0" alike.
# Usage: openroad -no_init -exit tests/cases/hist_gate_tapped_up.tcl, with DEF
# (the layout) and OUT (the copy) in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : {1 1 1 1}}]
if {[llength $taps] != 4} {
  error "TAPS needs four entries, not: $taps"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach tap $taps index {0 1 2 3} {
  lassign [split $tap :] levels cell
  set name "u_hist_path.g_rmw\\\[$index\\\].u_rmw.u_sram.u_icg.u_cell"
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set pin [$gate findITerm CLK]
  set from [[$pin getNet] getName]
  set net [$pin getNet]
  set path {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "[$net getName] above $name is not driven by a tree buffer"
    }
    lappend path [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin disconnect
  if {$cell ne ""} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "no master $cell"
    }
    set buffer [odb::dbInst_create $block $master lead_test_buffer_$index]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block lead_test_clock_$index]
    [$buffer findITerm X] connect $net
    lappend path "then through $cell"
  }
  $pin connect $net
  puts "tapped $name/CLK from $from to [$net getName], [expr {$levels == 1 ? "1 level" : "$levels levels"}] up ([join $path {, }])"
}

if {[info exists ::env(STRIP)] && $::env(STRIP)} {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "routing of $stripped nets removed"
}
write_def $::env(OUT)
