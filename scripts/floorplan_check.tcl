# Holds a placed layout and the flow's settings to the floorplan, scan and spare
# cell targets.
# Usage: openroad -no_init -exit scripts/floorplan_check.tcl, with DEF (the placed
# layout) and FLOORPLAN_DEF (the floorplan, for the starting utilization) in the
# environment. Every failed target is listed, and the script exits 1 on any.
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set hist_master RM_IHPSG13_2P_512x32_c2_bm_bist
set prof_master RM_IHPSG13_2P_256x32_c2_bm_bist

# TARGETS
set utilization_target 53.0      ;# all instances over the core, in percent
set utilization_tolerance 1.0
set aspect_target 1.4
set aspect_tolerance 0.05
set halo 20.0
set channel 120.0
set chain_count 8
set chain_balance 0.10           ;# clk_hist chains
set spare_reach 150.0            ;# um, from every cell to a spare of each function
set spare_functions {sg13g2_sdfrbp sg13g2_nand2 sg13g2_nor2 sg13g2_mux2 sg13g2_inv sg13g2_a21o sg13g2_buf}
set pin_rules {
  {fe_*              top    60 860}
  {ro_*              bottom 300 850}
  {clk_ro            bottom 300 850}
  {clk_hist          left   0 50}
  {clk_ahb           left   0 1e9}
  {ahb_*             left   0 1e9}
  {ctl_*             left   0 1e9}
  {rst_*             left   0 1e9}
  {scan_*            left   0 1e9}
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [list $hist_master $prof_master] {
  read_lef $sram_dir/lef/$macro.lef
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $area / [um [$core dx]] / [um [$core dy]]}]
}

# STARTING UTILIZATION
# The floorplan is read in a session of its own.
if {[info exists ::env(CHECK_FLOORPLAN_ONLY)]} {
  read_def $::env(FLOORPLAN_DEF)
  set start [utilization]
  puts [format "utilization at the floorplan %.2f %%" $start]
  if {abs($start - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.2f %%, target %.1f +- %.1f %%" $start $utilization_target $utilization_tolerance]
  }
  exit [llength $failures]
}
if {[catch {exec env CHECK_FLOORPLAN_ONLY=1 [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
  lappend failures "starting utilization"
}

read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "utilization after placement %.2f %%" [utilization]]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fail [format "core aspect %.3f (width over height), target %.2f" $aspect $aspect_target]
}

# MACROS
# Each group is two rows of two. The upper row keeps R0 and the lower row is
# mirrored, so that both pin edges face the channel between them. HIST sits
# against the north and east core edges, PROF against the south and east ones.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
  }
}
foreach {master group_edge} [list $hist_master north $prof_master south] {
  set group {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend group $inst
    }
  }
  if {[llength $group] != 4} {
    fail "[llength $group] instances of $master, expected 4"
    continue
  }
  set bottoms [lsort -integer -unique [lmap inst $group {[$inst getBBox] yMin}]]
  if {[llength $bottoms] != 2} {
    fail "$master is not placed in two rows"
    continue
  }
  lassign $bottoms lower_y upper_y
  set lower_top {}
  set upper_bottom $upper_y
  foreach inst $group {
    set box [$inst getBBox]
    set row [expr {[$box yMin] == $upper_y ? "upper" : "lower"}]
    set wanted [expr {$row eq "upper" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] in the $row row of $master is [$inst getOrient], expected $wanted"
    }
    if {$row eq "lower"} {
      set lower_top [$box yMax]
    }
  }
  set gap [um [expr {$upper_bottom - $lower_top}]]
  if {abs($gap - $channel) > 0.5} {
    fail [format "%s channel %.2f um, target %.0f um" $master $gap $channel]
  }
  set east [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] xMax}]]
  if {$east != [$core xMax]} {
    fail "$master does not reach the east core edge"
  }
  if {$group_edge eq "north"} {
    set edge_gap [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] yMax}]]}]
  } else {
    set edge_gap [expr {$lower_y - [$core yMin]}]
  }
  if {$edge_gap != 0} {
    fail "$master is [um $edge_gap] um off the $group_edge core edge"
  }
}

# KEEP-OUTS
# No cell may overlap a macro or its halo.
set keepout_count 0
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu &&
        [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
      if {$keepout_count < 10} {
        fail "[$inst getName] lies within $halo um of [$macro getName]"
      }
      incr keepout_count
    }
  }
}
if {$keepout_count > 0} {
  fail "$keepout_count cells in macro keep-outs"
}
set unplaced [llength [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# PIN SIDES
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq {}} {
    fail "port $name has no pin rule"
    continue
  }
  lassign $rule pattern side low high
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $side {
    top    { set on_side [expr {[$box yMax] == [$die yMax]}]; set along $x }
    bottom { set on_side [expr {[$box yMin] == [$die yMin]}]; set along $x }
    left   { set on_side [expr {[$box xMin] == [$die xMin]}]; set along $y }
  }
  if {!$on_side || $along < $low || $along > $high} {
    fail [format "port %s at %.2f %.2f um, expected on the %s edge between %s and %s um" $name $x $y $side $low $high]
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SCD and Q, with repair
# buffers allowed between flops and resized scan flops counted. It stays in one clock domain, and it does not
# end on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Repair may rebuild a connection from buffers, delay cells or a pair of
# inverters, and may take a flop's Q_N; ::inversions counts the inverting steps.
proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      incr ::inversions
    } elseif {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
array set chain_length {}
array set chain_clock {}
for {set i 0} {$i < $chain_count} {incr i} {
  set out_port [$block findBTerm "scan_out\[$i\]"]
  set in_port [$block findBTerm "scan_in\[$i\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} {
    fail "chain $i has no scan_in or scan_out port"
    continue
  }
  set ::inversions 0
  set in_net [through_buffers [$in_port getNet]]
  set net [through_buffers [$out_port getNet]]
  # The last flop may reach its pin through an AND with scan_mode.
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_and2_* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set mode_net [$block findNet scan_mode]
    foreach {data other} {A B B A} {
      if {[through_buffers [[$gate findITerm $other] getNet]] eq $mode_net} {
        set net [through_buffers [[$gate findITerm $data] getNet]]
      }
    }
  }
  set flops {}
  while {$net ne $in_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ni {Q Q_N} || ![string match sg13g2_sdfrbp_* [[[$driver getInst] getMaster] getName]]} {
      fail "chain $i is broken at net [$net getName]"
      set flops {}
      break
    }
    set flop [$driver getInst]
    lappend flops $flop
    if {[llength $flops] > $scan_flops} {
      fail "chain $i loops"
      set flops {}
      break
    }
    if {[[$driver getMTerm] getName] eq "Q_N"} {
      incr ::inversions
    }
    set net [through_buffers [[$flop findITerm SCD] getNet]]
  }
  if {[llength $flops] == 0} {
    fail "chain $i holds no flop"
    continue
  }
  set last [lindex $flops 0]
  set clocks [lsort -unique [lmap flop $flops {clock_port [[$flop findITerm CLK] getNet]}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    fail "chain $i spans clocks {$clocks}"
  }
  if {[regexp {stage1(\?\[[0-9]+\?\])?$} [$last getName]]} {
    fail "chain $i ends on the synchronizer stage [$last getName]"
  }
  set chain_length($i) [llength $flops]
  set chain_clock($i) [lindex $clocks 0]
  incr chained [llength $flops]
  puts "chain $i: [llength $flops] flops on $chain_clock($i), $::inversions inverting steps"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
set hist_lengths {}
foreach i [array names chain_length] {
  if {$chain_clock($i) eq "clk_hist"} {
    lappend hist_lengths $chain_length($i)
  }
}
if {[llength $hist_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$hist_lengths]
  set shortest [tcl::mathfunc::min {*}$hist_lengths]
  if {$longest - $shortest > $chain_balance * $longest} {
    fail "clk_hist chains from $shortest to $longest flops, beyond 10 %"
  }
} else {
  fail "no chain on clk_hist"
}

# SPARE CELLS
# For every cell, the distance from its centre to the centre of the nearest
# spare (spare_*) of each function, a master family without its drive
# strength. Spares are binned by the reach, so any spare within it lies in one
# of the nine bins around a cell.
array set spare_bins {}
array set spare_count {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set family [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
  if {$family ni $spare_functions} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend spare_bins($family,[expr {int($x / $spare_reach)}],[expr {int($y / $spare_reach)}]) [list $x $y]
  incr spare_count($family)
}
foreach family $spare_functions {
  if {![info exists spare_count($family)]} {
    fail "no spare $family"
  }
}
array set spare_worst {}
array set spare_missed {}
set spare_checked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr spare_checked
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set bin_x [expr {int($x / $spare_reach)}]
  set bin_y [expr {int($y / $spare_reach)}]
  foreach family $spare_functions {
    set nearest 1e9
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key $family,[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
        if {![info exists spare_bins($key)]} {
          continue
        }
        foreach spare $spare_bins($key) {
          set nearest [expr {min($nearest, hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y))}]
        }
      }
    }
    if {$nearest > $spare_reach} {
      if {[incr spare_missed($family)] <= 5} {
        fail [format "%s at %.1f %.1f um has no spare %s within %.0f um" [$inst getName] $x $y $family $spare_reach]
      }
    } elseif {![info exists spare_worst($family)] || $nearest > [lindex $spare_worst($family) 0]} {
      set spare_worst($family) [list $nearest [$inst getName]]
    }
  }
}
foreach family $spare_functions {
  set count [expr {[info exists spare_count($family)] ? $spare_count($family) : 0}]
  if {[info exists spare_missed($family)]} {
    fail "$spare_missed($family) of $spare_checked cells have no spare $family within $spare_reach um"
  } elseif {[info exists spare_worst($family)]} {
    puts [format "spare %-14s %4d placed, farthest cell %.1f um away (%s)" $family $count {*}$spare_worst($family)]
  }
}

# ROUTING LAYERS
# Signals stay at or below the limits' top layer, in the flow's settings and in
# any wire already routed.
set handle [open $repo_dir/signoff/magelang_scr.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"([A-Za-z0-9]+)"} $limits -> top_layer]} {
  fail "the limits give no top routing layer"
  set top_layer Metal5
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach script [glob $repo_dir/flow/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match layer} [regexp -all -inline {(?:-signal\s+\S+-|-clock\s+\S+-|-top_routing_layer\s+|-layers\s+\S+-)(\w+)} $text] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_level} {
      fail "[file tail $script] routes signals on $layer, above $top_layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}

if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
