source [file join [file dirname [info script]] setup.tcl]
load_stage place

# Clock nets above the leaves, the trunk among them, take Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES AND THEIR REGISTERS
source $flow_dir/clock_clusters.tcl

# CLK_HIST TRUNK
# The root gate sits at the southwest corner and the sinks lie north and east of
# it, so a buffered trunk carries the clock to the sinks' centroid at double
# width and spacing before the balanced tree begins.
set root [root_gate clk_hist]
set sink_x 0.0
set sink_y 0.0
set sink_count 0
set pending [list [output_net $root]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sink_count
  }
}
set centroid_x [expr {$sink_x / $sink_count / $dbu}]
set centroid_y [expr {$sink_y / $sink_count / $dbu}]
set root_box [$root getBBox]
set root_x [expr {double([$root_box xMax]) / $dbu}]
set root_y [expr {double([$root_box yMin]) / $dbu}]
set trunk_length [expr {abs($centroid_x - $root_x) + abs($centroid_y - $root_y)}]
set trunk_step 1000.0
set trunk_buffers [expr {max(2, 1 + int(ceil($trunk_length / $trunk_step)))}]
puts [format "TRUNK %d sinks, centroid %.1f %.1f um, %.0f um from the root gate, %d buffers" \
  $sink_count $centroid_x $centroid_y $trunk_length $trunk_buffers]

# The first buffer sits by the root gate, whose own drive is weak, and the last
# at the centroid. Each goes in right after the net's driver, so the sinks stay
# on the root gate's net and the trunk grows net by net toward them.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_tap [[output_net $root] getName]
set trunk_buffer_names {}
for {set i 1} {$i <= $trunk_buffers} {incr i} {
  set share [expr {double($i - 1) / ($trunk_buffers - 1)}]
  set x [expr {$root_x + $share * ($centroid_x - $root_x)}]
  set y [expr {$root_y + $share * ($centroid_y - $root_y)}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $trunk_tap -location [list $x $y] \
    -buffer_name clk_hist_trunk_$i -net_name clk_hist_trunk_$i]
  set trunk_net [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
  lappend trunk_buffer_names [get_full_name $buffer]
}
set_dont_touch [get_cells $trunk_buffer_names]
detailed_placement

# CLOCK TREES
# The leaves drive at most 8 pins, the libraries' fanout limit. A leaf may span
# 200 um: at 60 um the sinks of most gates filled their leaves only by half,
# while at 200 um the slew at the registers stays near 0.11 ns. The skew bound
# keeps the tree builder from spending skew on data paths beyond the budget.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 200 -max_skew 0.25

# TIMING REPAIR
# The constraints are read again with the tree built, so that port budgets count
# from the tree's mean arrival, in both modes. SRAM inputs need up to 1 ns of
# hold at the slow corner, and a hold margin of 0.1 ns covers the step to
# extracted parasitics.
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
clock_cell_report after
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
save_stage cts
