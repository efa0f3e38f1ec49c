source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# START
# The ECO starts from 1.0's final database, the layout that 1.0 signed off.
set start_db [setting START_DB $repo_dir/build/magelang_scr/final.odb]
set start_chains [setting START_CHAINS $repo_dir/build/magelang_scr/scan_chains.txt]
set patch_file [setting ECO_PATCH $results_dir/patch.tcl]
set eco_prefix eco1_

read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
load_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source $patch_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NAMES AND PLACES
# The database escapes the brackets of bus bits in instance and net names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_name {name} {
  return $::eco_prefix[regsub -all {[^A-Za-z0-9]+} $name _]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_diode {inst} {
  return [string match sg13g2_antennanp [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Signal loads of a net, without antenna diodes
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Every net that carries the same signal as net: its root and the buffer tree below it
proc signal_tree {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [loads_of [lindex $tree $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

# Each cell's master, place and orientation, and each signal net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

# FILLER OUT, 1.0 CELLS LOCKED
# Filler fills every free site of the final layout, so it goes first. Every other cell
# is locked, so that the legalizer moves only the new ones.
remove_fillers
lassign [snapshot] cells_before nets_before
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# NEW REGISTERS
# The new flops are scan flops from the start, as the place stage swaps every register.
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set db_net [db_name $name]
    if {[$::block findNet $db_net] ne "NULL"} {
      set db_net [eco_name $name]
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $db_net]
  }
  return [dict get $::new_nets $name]
}

set new_registers {}
foreach record $eco_registers {
  lassign $record name master pins
  if {$master ne "sg13g2_dfrbp_1"} {
    error "eco: register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  foreach {pin net} $pins {
    if {$pin in {Q Q_N}} {
      [$inst findITerm $pin] connect [new_net $net]
    }
  }
  lappend new_registers $inst
}

# BOUNDARY
# A net that the new logic reads is a register output or an input port of the layout.
# An input port's net is taken behind its input buffer.
proc boundary_net {net} {
  lassign [dict get $::eco_boundary $net] kind first second
  if {$kind eq "port"} {
    set port_net [[$::block findBTerm $first] getNet]
    set loads [loads_of $port_net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set port_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $port_net
  }
  set inst [$::block findInst [db_name $first]]
  if {$inst eq "NULL"} {
    error "eco: no cell $first in the layout"
  }
  set iterm [$inst findITerm $second]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "$first/$second"]
  }
  return [$iterm getNet]
}

proc layout_net {net} {
  if {[dict exists $::eco_boundary $net]} {
    return [boundary_net $net]
  }
  return [new_net $net]
}

# CONE CELLS
set new_cells {}
foreach record $eco_cells {
  lassign $record name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object [eco_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [layout_net $net]
  }
  lappend new_cells $inst
}

foreach record $eco_registers inst $new_registers {
  lassign $record name master pins
  foreach {pin net} $pins {
    if {$pin ni {Q Q_N CLK}} {
      [$inst findITerm $pin] connect [layout_net $net]
    }
  }
}

# CHANGED ENDPOINTS
# A changed register takes its new input. A changed output takes the new logic at the
# input of its port buffer.
set old_drivers {}
foreach record $eco_endpoints {
  if {[lindex $record 0] eq "pin"} {
    lassign $record kind name pin net
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
  } else {
    lassign $record kind name net
    set port_net [[$block findBTerm $name] getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "eco: output $name has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old_net [$iterm getNet]
  lappend old_drivers [driver_of $old_net]
  $iterm disconnect
  $iterm connect [layout_net $net]
}

# DEAD LOGIC
# Cells of the old cones that now drive nothing go, with the diodes on their nets.
set removed_cells {}
set candidates [lmap iterm $old_drivers {$iterm getInst}]
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[$block findInst [$inst getName]] eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *dfrbp* [$master getName]] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set used 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
      lappend outputs $net
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} {
        lappend removed_cells [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "ECO removed [llength $removed_cells] cells of the old cones"

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it connects to, repeated so
# that a chain of new cells settles between its fixed ends.
set new_insts [concat $new_registers $new_cells]
set anchor_sum [list 0 0]
set anchors 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] eq "LOCKED"} {
        lassign [center [$other getInst]] x y
        lset anchor_sum 0 [expr {[lindex $anchor_sum 0] + $x}]
        lset anchor_sum 1 [expr {[lindex $anchor_sum 1] + $y}]
        incr anchors
      }
    }
  }
}
set start_point [list [expr {[lindex $anchor_sum 0] / max($anchors, 1)}] [expr {[lindex $anchor_sum 1] / max($anchors, 1)}]]
array set place {}
foreach inst $new_insts {
  set place([$inst getName]) $start_point
}

# A net's anchor: its driver if that is locked, else every locked load
proc net_points {net self} {
  set points {}
  set driver [driver_of $net]
  if {$driver ne "NULL" && [$driver getInst] ne $self && [[$driver getInst] getPlacementStatus] eq "LOCKED"} {
    return [list [center [$driver getInst]]]
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $self || [is_diode $other]} continue
    if {[info exists ::place([$other getName])]} {
      lappend points $::place([$other getName])
    } elseif {[$other getPlacementStatus] eq "LOCKED" && [llength $points] < 8} {
      lappend points [center $other]
    }
  }
  return $points
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
      lappend points {*}[net_points $net $inst]
    }
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set place([$inst getName]) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "ECO placed [llength $new_insts] new cells around ([expr {[lindex $start_point 0] / $dbu}], [expr {[lindex $start_point 1] / $dbu}]) um"

# LOADS ON THE NEAREST BRANCH
# A new input joins the branch of its signal's buffer tree that is nearest and has a
# load to spare under the fanout limit of 8.
set max_fanout 8
set new_net_names [lmap net [dict values $new_nets] {$net getName}]
set rehung 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    if {[$net getName] in $new_net_names} continue
    set best $net
    set best_distance 1e18
    foreach branch [signal_tree $net] {
      set driver [driver_of $branch]
      if {$driver eq "NULL"} continue
      if {$branch ne $net && [[$driver getInst] getPlacementStatus] ne "LOCKED"} continue
      set count [llength [loads_of $branch]]
      if {$branch ne $net && $count >= $max_fanout} continue
      if {$branch eq $net && $count > $max_fanout} continue
      set gap [distance [center [$driver getInst]] [center $inst]]
      if {$gap < $best_distance} {
        set best $branch
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
    }
  }
}
puts "ECO $rehung new inputs moved to a nearer branch of their signal"

# CLOCK
# Each new flop hangs on the nearest clk_ahb leaf with fewer than 8 sinks. The leaves
# of one tree are balanced, so the choice costs little skew.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_ahb [$net getName]]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "eco: no clk_ahb leaf"
}
set clock_sinks {}
foreach inst $new_registers {
  set best NULL
  set best_distance 1e18
  foreach leaf $leaves {
    if {[llength [loads_of $leaf]] >= $max_fanout} continue
    set gap [distance [center [[driver_of $leaf] getInst]] [center $inst]]
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clk_ahb leaf with a spare load"
  }
  [$inst findITerm CLK] connect $best
  lappend clock_sinks [list [$inst getName] [$best getName] [expr {$best_distance / $dbu}]]
  puts [format "ECO clock %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# SCAN
# The new flops join chain 7, the clk_ahb chain, as one run between the two neighbours
# in the chain nearest to them. A synchronizer's first stage keeps its own next stage
# as its only load, so the run never follows one.
set chain_lines [split [string trim [read [set handle [open $start_chains]]]] "\n"]
close $handle
set chain_id 7
set chain {}
foreach line $chain_lines {
  if {[lindex $line 0] == $chain_id} {
    lappend chain [lindex $line 1]
  }
}
set middle [list 0 0]
foreach inst $new_registers {
  lassign [center $inst] x y
  lset middle 0 [expr {[lindex $middle 0] + $x / [llength $new_registers]}]
  lset middle 1 [expr {[lindex $middle 1] + $y / [llength $new_registers]}]
}
set best_index -1
set best_distance 1e18
for {set index 0} {$index < [llength $chain] - 1} {incr index} {
  set before [lindex $chain $index]
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} $before]} continue
  set gap [expr {[distance [center [$block findInst $before]] $middle] + [distance [center [$block findInst [lindex $chain [expr {$index + 1}]]]] $middle]}]
  if {$gap < $best_distance} {
    set best_index $index
    set best_distance $gap
  }
}
if {$best_index < 0} {
  error "eco: no place in chain $chain_id"
}
set before [$block findInst [lindex $chain $best_index]]
set after [$block findInst [lindex $chain [expr {$best_index + 1}]]]

# Nearest-neighbour order from the flop before the run
set remaining $new_registers
set run {}
set point [center $before]
while {[llength $remaining] > 0} {
  set nearest [lindex $remaining 0]
  foreach inst $remaining {
    if {[distance [center $inst] $point] < [distance [center $nearest] $point]} {
      set nearest $inst
    }
  }
  lappend run $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  set point [center $nearest]
}
set shift_net [[$after findITerm SCD] getNet]
foreach inst $run {
  [$inst findITerm SCD] connect $shift_net
  set shift_net [[$inst findITerm Q] getNet]
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $shift_net

set run_names [lmap inst $run {$inst getName}]
set chain [linsert $chain [expr {$best_index + 1}] {*}$run_names]
set handle [open $results_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[lindex $line 0] != $chain_id} {
    puts $handle $line
  }
}
foreach name $chain {
  puts $handle "$chain_id $name"
}
close $handle
puts "ECO scan: [llength $run] flops into chain $chain_id after [$before getName], [llength $chain] flops"

# SCAN ENABLE
# Every branch of the scan_en tree already drives 8 loads, so the new flops get a
# buffer of their own, fed from the nearest branch that has a load to spare.
set enable_tree [signal_tree [[$block findBTerm scan_en] getNet]]
set best NULL
set best_distance 1e18
foreach branch $enable_tree {
  set driver [driver_of $branch]
  if {[llength [loads_of $branch]] >= $max_fanout} continue
  if {$driver ne "NULL"} {
    set source [center [$driver getInst]]
  } else {
    set pin_box [[lindex [[lindex [$branch getBTerms] 0] getBPins] 0] getBBox]
    set source [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set gap [distance $source $middle]
  if {$gap < $best_distance} {
    set best $branch
    set best_distance $gap
  }
}
if {$best eq "NULL"} {
  error "eco: no scan_en branch with a spare load"
}
set enable_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${eco_prefix}scan_en_buffer]
set enable_net [odb::dbNet_create $block ${eco_prefix}scan_en]
[$enable_buffer findITerm A] connect $best
[$enable_buffer findITerm X] connect $enable_net
foreach inst $new_registers {
  [$inst findITerm SCE] connect $enable_net
}
$enable_buffer setLocation [expr {[lindex $middle 0] - [[$enable_buffer getMaster] getWidth] / 2}] [lindex $middle 1]
$enable_buffer setPlacementStatus PLACED
lappend new_insts $enable_buffer
puts [format "ECO scan enable: a buffer on %s, %.1f um away" [$best getName] [expr {double($best_distance) / $dbu}]]
detailed_placement
global_connect

# REPAIR
# Old cells and every net without a new pin are kept as they are, so repair can only
# add buffers on the nets that the ECO touched.
set touched_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach record $eco_endpoints {
  if {[lindex $record 0] eq "pin"} {
    set net [[[$block findInst [db_name [lindex $record 1]]] findITerm [lindex $record 2]] getNet]
    dict set touched_nets [$net getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 0.08 -skip_cell_moves
detailed_placement
check_placement
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# WIRES OF CHANGED NETS
lassign [snapshot] cells_after nets_after
set added_cells {}
set moved_cells {}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added_cells $name
  } elseif {[dict get $cells_before $name] ne $record} {
    lappend moved_cells $name
  }
}
set gone_cells [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]
set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed_nets $name
  }
}
set unwired 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO cells: [llength $added_cells] added, [llength $gone_cells] removed, [llength $moved_cells] moved or resized"
puts "ECO nets: [llength $changed_nets] changed, $unwired of them rerouted"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results_dir/eco_drc.rpt -verbose 1

# ANTENNAS
# A rerouted net can break the antenna rule again, so repair and route until none is left.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $results_dir/antenna_$round.rpt]
  puts "ECO antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results_dir/eco_drc.rpt -verbose 1
}

# FILL
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
write_def $results_dir/placed.def
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# FINAL FIGURES
lassign [snapshot] cells_final nets_final
set added_cells {}
set moved_cells {}
dict for {name record} $cells_final {
  if {![dict exists $cells_before $name]} {
    lappend added_cells $name
  } elseif {[dict get $cells_before $name] ne $record} {
    lappend moved_cells $name
  }
}
set gone_cells [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_final $name]} continue
  set name
}]
set handle [open $results_dir/eco_cells.txt w]
foreach name $added_cells {
  puts $handle "added [lindex [dict get $cells_final $name] 0] $name"
}
foreach name $gone_cells {
  puts $handle "removed [lindex [dict get $cells_before $name] 0] $name"
}
foreach name $moved_cells {
  puts $handle "moved [lindex [dict get $cells_final $name] 0] $name"
}
foreach record $clock_sinks {
  puts $handle "clock [join $record { }]"
}
close $handle
puts "ECO final cells: [llength $added_cells] added, [llength $gone_cells] removed, [llength $moved_cells] moved or resized"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
save_stage final
write_verilog $results_dir/final.v

# GDS
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$hist_master.gds $sram_dir/gds/$prof_master.gds]
exec klayout -zz -r $repo_dir/flow/gds_merge.py \
  -rd def=$results_dir/final.def -rd gds=$results_dir/final.gds -rd top=$design \
  -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] -rd cells=[join $cell_gds] \
  -rd map=$platform_dir/sg13g2.map \
  -rd {allow_empty=^RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$} >@ stdout 2>@ stderr
