source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set out_dir [setting CONGESTION_DIR $results_dir/congestion]
file mkdir $out_dir
load_stage [setting CONGESTION_STAGE cts]

# ROUTING LAYERS
# The routing stage's own layer range and adjustments, read from its script, so
# that this route sees the capacity that the stage will see.
set handle [open $flow_dir/route.tcl]
set settings [regexp -all -inline -line {^(?:set_routing_layers|set_global_routing_layer_adjustment) .*$} [read $handle]]
close $handle
if {[llength $settings] < 2} {
  error "congestion: no layer settings in route.tcl"
}
foreach command $settings {
  puts "CONGESTION $command"
  eval $command
}

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

# GCELL USAGE
# Capacity and usage of every GCell on every routing layer, in tracks
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: the route left no GCell grid"
}
set dbu [$block getDbUnitsPerMicron]
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 5} {
    lappend layers $layer
  }
}
set stream [open $out_dir/gcells.csv w]
puts $stream "x0,y0,x1,y1,layer,direction,capacity,usage"
foreach layer $layers {
  set capacity_sum 0
  set usage_sum 0
  set over_sum 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set capacity_sum [expr {$capacity_sum + $capacity}]
      set usage_sum [expr {$usage_sum + $usage}]
      set over_sum [expr {$over_sum + max(0, $usage - $capacity)}]
      puts $stream [format "%.3f,%.3f,%.3f,%.3f,%s,%s,%g,%g" \
        [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
        [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}] [expr {double([lindex $ys [expr {$j + 1}]]) / $dbu}] \
        [$layer getName] [$layer getDirection] $capacity $usage]
    }
  }
  puts [format "CONGESTION %s capacity %.0f usage %.0f overflow %.0f tracks" [$layer getName] $capacity_sum $usage_sum $over_sum]
}
close $stream

# MACROS AND BLOCKAGES
set stream [open $out_dir/macros.csv w]
puts $stream "name,master,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $stream
puts "CONGESTION GCell grid [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}], written to $out_dir"
