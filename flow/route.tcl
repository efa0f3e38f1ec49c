source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# PORT DIODES
# The block's abstract carries no antenna figures, so a top-level net into one of
# its inputs could break the antenna rule in the chip's GDS while the top's check
# passes. Each input gets a diode beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master port_diode_$name]
  [$diode findITerm A] connect [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}
puts "PORT DIODES $diode_count"
detailed_placement
global_connect

# GLOBAL ROUTE
# Metal2 and Metal3 are kept below their capacity for the detailed router, but
# not so far that the global route overflows: at 0.65 and 0.5 some placements
# left several hundred tracks over, routed off the tracks, and a knot at the
# packed fe_ pins that the detailed router could not open.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $results_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Routed wires cost hold slack that the tree's repair saw only as estimates, so
# hold is repaired again, in both modes, before the detailed route. Slew is
# repaired with a margin, since the first extracted layout had six pins of the
# tracker's adder tree over the slow corner's limit.
load_modes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results_dir/route_drc.rpt -verbose 1
check_antennas -report_file $results_dir/antenna.rpt
save_stage route
