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
# Release 5.0's outline, fixed from 53 % of release 4.0's 2,238,852 um2 of
# instances at 1.4:1 and held exactly (um), because the chip's floorplan and the
# locked die area are built on it.
set die_target {0 0 2451.84 1761.48}
set core_target {10.08 11.34 2441.76 1750.14}

# Utilization at the floorplan, all instances over the core, macros included, in
# percent, with every flop at its scan twin's area. The tolerance of 0.5 points
# (21,100 um2, about 3 % of the standard-cell area) leaves room for resynthesis;
# a macro more or less (3.6 points for a 512x32) or a netlist that grows by
# more fails it.
set utilization_target 53.0
set utilization_tolerance 0.5

set halo 20.0
set macro_gap 20.0                 ;# between the two columns of a stack

# Rows of each stack from its core edge inwards: orientation and the space to
# the next row. An R0 row has its pins on its south edge and an MX row on its
# north edge, so each R0 row above an MX row faces it across a shared channel.
set stacks [list \
  $hist_master {north 8 {{R0 163.2} {MX 40.0} {R0 163.2} {MX {}}}} \
  $prof_master {south 4 {{MX 163.2} {R0 {}}}}]
set band_density 10.0              ;# percent, over the whole gap between the stacks
set chain_count 8
set chain_balance 0.10           ;# clk_hist chains
set spare_reach 150.0            ;# um, from every cell to a spare of each function
set spare_functions {sg13g2_sdfrbp sg13g2_nand2 sg13g2_nor2 sg13g2_mux2 sg13g2_inv sg13g2_a21o sg13g2_buf}
set pin_rules {
  {fe_*              top    60 900}
  {ro_*              bottom 300 900}
  {clk_ro            bottom 300 900}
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

proc instance_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# OUTLINE
# Die and core of the layout read last, against the fixed outline to the
# database unit
proc check_outline {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {name box target} [list die [$block getDieArea] $::die_target core [$block getCoreArea] $::core_target] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [lmap value $target {expr {round($value * $dbu)}}]
    set text [format "%s %.2f x %.2f um at %.2f %.2f" $name [um [$box dx]] [um [$box dy]] [um [$box xMin]] [um [$box yMin]]]
    if {$found ne $wanted} {
      fail [format "%s %s, the fixed outline has %.2f x %.2f um at %.2f %.2f" $stage $text \
        [expr {[lindex $target 2] - [lindex $target 0]}] [expr {[lindex $target 3] - [lindex $target 1]}] \
        [lindex $target 0] [lindex $target 1]]
    } else {
      puts "$stage $text, the fixed outline"
    }
  }
}

# STARTING UTILIZATION
# The floorplan is read in a session of its own.
if {[info exists ::env(CHECK_FLOORPLAN_ONLY)]} {
  read_def $::env(FLOORPLAN_DEF)
  check_outline floorplan
  set area [instance_area]
  set start [expr {100.0 * $area / [core_area]}]
  puts [format "utilization at the floorplan %.2f %% (%.0f um2 of instances over %.0f um2)" $start $area [core_area]]
  if {abs($start - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.2f %%, target %.1f +- %.1f %%" $start $utilization_target $utilization_tolerance]
  }
  exit [llength $failures]
}
if {[catch {exec env CHECK_FLOORPLAN_ONLY=1 [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
  lappend failures "floorplan"
}

read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
check_outline placement
puts [format "utilization after placement %.2f %%" [expr {100.0 * [instance_area] / [core_area]}]]

# MACROS
# Both stacks stand against the east core edge, HIST against the north one and
# PROF against the south one, each as rows of two.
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
    if {[[$inst getMaster] getName] ni [list $hist_master $prof_master]} {
      fail "[$inst getName] is a [[$inst getMaster] getName]"
    }
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, 12 expected"
}

# Every signal pin of a macro must lie on the edge that faces its channel.
proc pins_on_edge {inst edge} {
  set box [$inst getBBox]
  set off 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      incr count
      if {$edge eq "south" ? [$rect yMin] != [$box yMin] : [$rect yMax] != [$box yMax]} {
        incr off
      }
    }
  }
  if {$count == 0 || $off > 0} {
    fail "[$inst getName]: $off of $count signal pin shapes off its $edge edge, which faces the channel"
  }
  return $count
}

set dbu [$block getDbUnitsPerMicron]
array set stack_span {}
foreach {master plan} $stacks {
  lassign $plan core_edge count rows
  set group [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
  if {[llength $group] != $count} {
    fail "[llength $group] instances of $master, expected $count"
    continue
  }
  set bottoms [lsort -integer -unique [lmap inst $group {[$inst getBBox] yMin}]]
  if {$core_edge eq "north"} {
    set bottoms [lreverse $bottoms]
  }
  if {[llength $bottoms] != [llength $rows]} {
    fail "$master is placed in [llength $bottoms] rows, expected [llength $rows]"
    continue
  }
  set lefts [lsort -integer -unique [lmap inst $group {[$inst getBBox] xMin}]]
  set width [[[lindex $group 0] getMaster] getWidth]
  if {[llength $lefts] != 2 || [lindex $lefts 1] + $width != [$core xMax] ||
      [lindex $lefts 1] - [lindex $lefts 0] - $width != round($macro_gap * $dbu)} {
    fail "$master is not in two columns $macro_gap um apart against the east core edge"
  }

  # Rows from the core edge inwards
  array unset row_of
  set pin_count 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set bottom [lindex $bottoms $index]
    lassign [lindex $rows $index] orientation space
    set members [lmap inst $group {expr {[[$inst getBBox] yMin] == $bottom ? $inst : [continue]}}]
    if {[llength $members] != 2} {
      fail [format "%s row at %.2f um holds %d macros, expected 2" $master [um $bottom] [llength $members]]
    }
    foreach inst $members {
      set row_of([$inst getName]) $index
      if {[$inst getOrient] ne $orientation} {
        fail [format "%s in row %d of %s is %s, expected %s" [$inst getName] $index $master [$inst getOrient] $orientation]
      }
      incr pin_count [pins_on_edge $inst [expr {$orientation eq "R0" ? "south" : "north"}]]
    }
    if {$space ne {}} {
      set next [lindex $bottoms [expr {$index + 1}]]
      set height [[[lindex $members 0] getMaster] getHeight]
      set gap [expr {$core_edge eq "north" ? $bottom - ($next + $height) : $next - ($bottom + $height)}]
      if {abs([um $gap] - $space) > 0.01} {
        fail [format "%s rows %d and %d are %.2f um apart, target %.0f um" $master $index [expr {$index + 1}] [um $gap] $space]
      }
    }
  }
  set top [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] yMax}]]
  set low [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] yMin}]]
  set stack_span($master) [list [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] xMin}]] $low $top]
  if {$core_edge eq "north" ? $top != [$core yMax] : $low != [$core yMin]} {
    fail "$master does not stand against the $core_edge core edge"
  }
  puts [format "%s: %d macros in %d rows, stack %.2f um, %d signal pin shapes on the channel edges" \
    $master [llength $group] [llength $rows] [um [expr {$top - $low}]] $pin_count]

  # Each logical HIST memory has its low half above its pair's channel and its
  # high half below it, in one column; bank 0 (memories 0 and 1) takes the
  # northern pair.
  if {$master eq $hist_master} {
    foreach inst $group {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp {g_rmw\[([0-3])\]\.u_rmw\.u_sram\.u_(lo|hi)\.u_macro$} $name -> memory half]} {
        fail "$name is no HIST half macro"
        continue
      }
      set wanted [expr {2 * ($memory / 2) + ($half eq "hi")}]
      if {$row_of([$inst getName]) != $wanted} {
        fail "$name is in row $row_of([$inst getName]) of the HIST stack, expected $wanted"
      }
      set column_of($memory,$half) [[$inst getBBox] xMin]
    }
    for {set memory 0} {$memory < 4} {incr memory} {
      if {[info exists column_of($memory,lo)] && [info exists column_of($memory,hi)] &&
          $column_of($memory,lo) != $column_of($memory,hi)} {
        fail "the halves of HIST memory $memory stand in different columns"
      }
    }
  }
}

# BAND BETWEEN THE STACKS
# A partial blockage of at most 10 % covers the whole gap between the stacks.
if {[info exists stack_span($hist_master)] && [info exists stack_span($prof_master)]} {
  set band_x0 [expr {min([lindex $stack_span($hist_master) 0], [lindex $stack_span($prof_master) 0])}]
  set band_y0 [lindex $stack_span($prof_master) 2]
  set band_y1 [lindex $stack_span($hist_master) 1]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $band_x0 && [$box xMax] >= [$core xMax] && [$box yMin] <= $band_y0 && [$box yMax] >= $band_y1 &&
        [$blockage getMaxDensity] <= $band_density} {
      set covered 1
    }
  }
  set rows_inside [expr {[um [expr {$band_y1 - $band_y0}]] - 2 * $halo}]
  if {$covered} {
    puts [format "band %.2f um between the stacks (%.2f um of rows inside the halos), at most %.0f %% dense" \
      [um [expr {$band_y1 - $band_y0}]] $rows_inside $band_density]
  } else {
    fail [format "no blockage of at most %.0f %% covers the %.2f um between the stacks from %.2f um to the east core edge" \
      $band_density [um [expr {$band_y1 - $band_y0}]] [um $band_x0]]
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
