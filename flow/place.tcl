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
global_placement -density $place_density

# SPARE CELLS
source $flow_dir/spares.tcl

# SCAN CHAINS
source [setting SCAN_STITCH_TCL $flow_dir/scan_stitch.tcl]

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
