# Copies a layout with one interrupt event gate moved, which the reset margin
# check must fail: MOVE=leaf takes the gate's reset input to another leaf of the
# same reset tree, MOVE=far places the gate in the core corner farthest from it
# and removes the routing, so that the check times the estimated long wire.
# Usage: openroad -no_init -exit tests/cases/event_gate_moved.tcl, with DEF (the
# layout), OUT (the copy), EVENT (frame_sent, frame_extended, hist_stopped,
# ro_stopped or shot_overrun) and MOVE in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match u_ahb_regs.u_$::env(EVENT)_gate\[./\]* [$inst getName]] && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "[llength $gates] gates for $::env(EVENT)"
}
set pin [[lindex $gates 0] findITerm B]
set leaf [$pin getNet]

if {$::env(MOVE) eq "far"} {
  set gate [lindex $gates 0]
  set core [$block getCoreArea]
  lassign [$gate getLocation] x y
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set far_x [expr {$x - [$core xMin] > [$core xMax] - $x ? [$core xMin] + $margin : [$core xMax] - $margin}]
  set far_y [expr {$y - [$core yMin] > [$core yMax] - $y ? [$core yMin] + $margin : [$core yMax] - $margin}]
  $gate setLocation $far_x $far_y
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  set units [$block getDbUnitsPerMicron]
  puts [format "moved %s from %.1f %.1f to %.1f %.1f um, routing of %d nets removed" [$gate getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($far_x) / $units}] [expr {double($far_y) / $units}] $stripped]
  write_def $::env(OUT)
  exit
}
if {$::env(MOVE) ne "leaf"} {
  error "MOVE is leaf or far"
}

# Root of a net above its buffers and inverters, with the count of inversions
proc tree_root {net} {
  set inversions 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list [$inst getName] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Another leaf: a net of the same root and polarity that clears flops
set root [tree_root $leaf]
set other NULL
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {$net eq $leaf} {
    continue
  }
  set resets 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > 0 && [tree_root $net] eq $root} {
    set other $net
    break
  }
}
if {$other eq "NULL"} {
  error "no other leaf of [lindex $root 0] for [$leaf getName]"
}

$pin disconnect
$pin connect $other
puts "moved [[lindex $gates 0] getName]/B from [$leaf getName] to [$other getName], both below [lindex $root 0]"
write_def $::env(OUT)
