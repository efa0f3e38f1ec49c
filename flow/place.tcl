source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
set_routing_layers -signal Metal2-Metal5

# ROOT GATES
# Each stoppable clock's gate is fixed beside its pin, so that the placer does
# not pull it toward its thousands of sinks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk_hist clk_ro} {
  set gate [root_gate $port]
  $gate setPlacementStatus NONE
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_x [expr {max($pin_x, [$core xMin])}]
  set gate_y [expr {max($pin_y, [$core yMin])}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$gate_y >= [$row_box yMin] && $gate_y < [$row_box yMax] && $gate_x >= [$row_box xMin] && $gate_x < [$row_box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + $site * (($gate_x - [$row_box xMin]) / $site)}]
      $gate setOrient [$row getOrient]
      $gate setLocation $x [$row_box yMin]
      $gate setPlacementStatus FIRM
      puts "ROOT GATE [$gate getName] at [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]"
      break
    }
  }
  if {[$gate getPlacementStatus] ne "FIRM"} {
    error "no row beside the $port pin for [$gate getName]"
  }
}

# FIRST PLACEMENT
# The placer's density is well above the core's average (about 28 % of the free
# rows), so that the channels hold their own pipelines and logic packs by its
# macros and pins instead of spreading over the free area. The pins are final
# from the floorplan on, so this placement already pulls logic to them: ordered
# to the pins from the start, the port logic of the packed fe_ pins leaves the
# global route with a fifth of the overflow and the detailed route with none.
set place_density [setting PLACE_DENSITY 0.70]
set place_padding [setting PLACE_PADDING 0]
if {$place_padding > 0} {
  set padded [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : [$inst getName]}}]
  set_placement_padding -instances [get_cells $padded] -left $place_padding -right $place_padding
}
global_placement -density $place_density

# SPARE CELLS
source $flow_dir/spares.tcl

# SCAN CHAINS
source [setting SCAN_STITCH_TCL $flow_dir/scan_stitch.tcl]

# CHANNEL PADDING
# Cells that the first placement put in a macro channel (a gap of 100 um or more
# between two rows of macros) get three sites of padding a side. The channels'
# logic settles in a band along each channel's middle, between the pins of both
# rows, and without padding the legalizer packed that band solid; at the tree
# stage bank 1's channel then had 103 full GCells and the PROF channel 154,
# with three sites 75 and 97.
set channel_padding [setting CHANNEL_PADDING 3]
if {$channel_padding > 0} {
  set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set channels {}
  foreach lower $macro_boxes {
    set gap 1e12
    foreach upper $macro_boxes {
      if {[$upper xMin] == [$lower xMin] && [$upper yMin] > [$lower yMax]} {
        set gap [expr {min($gap, [$upper yMin] - [$lower yMax])}]
      }
    }
    if {$gap >= 100 * $dbu && $gap < 1e12} {
      lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [expr {[$lower yMax] + $gap}]]
    }
  }
  set padded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $channels {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 20 * $dbu && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend padded [$inst getName]
        break
      }
    }
  }
  set_placement_padding -instances [get_cells $padded] -left $channel_padding -right $channel_padding
  puts "CHANNEL PADDING [llength $padded] cells in [llength $channels] macro channel spans, $channel_padding sites a side"
}

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
report_worst_slack -max
report_tns

# REPAIR
# Every switching port gets its own buffer, which later repairs leave in place.
# buffer_ports passes over the outputs that the functional constraints hold
# constant, the scan outputs among them, so those get theirs one by one.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [lindex [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] \
    -buffer_name port_buffer_$name -net_name port_buffer_$name
}

# buffer_ports also passed over a scan input now and then, which leaves the port
# on a long wire to its flop, so an input without a buffer gets one here. Every
# port buffer is kept from later repairs.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [string match clk_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] \
      -buffer_name port_buffer_$name -net_name port_buffer_$name
    puts "PORT BUFFER added on [$bterm getName]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# INTERRUPT EVENT RESETS
# Each event's AND and the two flops that the event is the difference of get a
# reset leaf of their own, so the AND closes the event one gate delay after the
# reset edge, before either flop's output can move. The leaf is kept from later
# repairs.
set event_flops {
  frame_sent     {u_frame_sent_sync.u_toggle_sync.q u_frame_sent_sync.dst_toggle_last}
  frame_extended {u_frame_extended_sync.u_toggle_sync.q u_frame_extended_sync.dst_toggle_last}
  hist_stopped   {u_ahb_regs.u_hist_ack_sync.q u_ahb_regs.hist_ack_delay}
  ro_stopped     {u_ahb_regs.u_ro_ack_sync.q u_ahb_regs.ro_ack_delay}
  shot_overrun   {u_shot_overrun_sync.u_toggle_sync.q u_shot_overrun_sync.dst_toggle_last}
}
set event_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_DFF} $name -> register] || [regexp {^(u_ahb_regs\.u_[a-z_]+_gate)\.} $name -> register]} {
    dict lappend event_insts $register $inst
  }
}
foreach {event flops} $event_flops {
  set pins {}
  foreach register [list {*}$flops u_ahb_regs.u_${event}_gate] {
    if {![dict exists $event_insts $register] || [llength [dict get $event_insts $register]] != 1} {
      error "event resets: no single cell for $register"
    }
    set inst [dict get $event_insts $register]
    lappend pins [$inst findITerm [expr {[string match *_gate $register] ? "B" : "RESET_B"}]]
  }
  set leaf [[lindex $pins 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    if {[$pin getNet] ne $leaf} {
      $pin disconnect
      $pin connect $leaf
    }
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$leaf getName] \
    -load_pins [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}] \
    -location [list [expr {$sum_x / 3.0 / $dbu}] [expr {$sum_y / 3.0 / $dbu}]] \
    -buffer_name reset_leaf_$event -net_name reset_leaf_$event]
  set leaf_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  set_dont_touch [list [get_full_name $buffer] [$leaf_net getName]]
  puts "EVENT RESET $event on [$leaf_net getName] from [$leaf getName]"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Scan gates and port and repair buffers are new since the grid was joined.
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
save_stage place
