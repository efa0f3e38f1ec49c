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

# WIDE UPPER CLOCK NETS
# The tree builder gives its upper levels double spacing only. Those nets run
# up to 1,700 um from the trunk to the HIST and PROF channels, and on the first
# routed layouts their resistance made the far sinks 0.3 ns later than the
# estimate, so they take the trunk's double width as well.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set widened 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr widened
  }
}
puts "CLOCK NETS $widened upper nets at double width"

# HIST MACRO CLOCK LEAD
# Each of the eight HIST macros' clocks must lead the 32 read capture registers
# that its read data reach, through the memory's read selection, measured as the
# read path sees it: the capture clock's early arrival less the macro clock's
# late one, which the hold check at a macro input gives. The choice nearest
# 0.12 ns within 0.08 to 0.17 ns wins here, since extraction has added about
# 0.04 ns to these leads and a buffer step moves them by up to 0.08 ns. The ECO
# stage trims them on the routed layout to 0.15 ns or to less where the skew
# budget asks, and it can only make a macro clock later, so the lead is set
# high here. The capture registers stay where the tree put them.
set lead_target 0.12
set lead_low 0.08
set lead_high 0.17
set lead_firsts {sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lead_seconds $lead_firsts

proc lead_of {rmw half} {
  set capture_early 1e9
  foreach pin [get_pins $rmw.rd_data*/D] {
    set path [lindex [find_timing_paths -corner slow -path_delay max -to $pin] 0]
    set capture_early [expr {min($capture_early, [$path target_clk_delay])}]
  }
  set path [lindex [find_timing_paths -corner slow -path_delay min -to [get_pins $rmw.u_sram.u_$half.u_macro/A_ADDR[0]]] 0]
  set macro_late [$path target_clk_delay]
  return [list [expr {($capture_early - $macro_late) * 1e9}] [expr {$capture_early * 1e9}] [expr {$macro_late * 1e9}]]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffers in series between the tap and the gate's clock pin, beside the gate
proc lead_trim {gate_name cells index} {
  set added {}
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $gate_name/CLK]] \
      -buffer_name lead_buffer_${index}_[llength $added] -net_name lead_clock_${index}_[llength $added]]
    lappend added [get_full_name $buffer]
  }
  return $added
}

proc lead_connect {clock_pin tap trims} {
  $clock_pin disconnect
  foreach name $trims {
    set inst [$::block findInst $name]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $clock_pin connect $tap
}

# HIST MACRO CLOCK SPINES
# Taps inside the tree either slowed the registers below them or, isolated by a
# buffer at the tap, left a long lead net whose detour round the macros put the
# routed lead up to 0.15 ns off its estimate. Each HIST pair's channel therefore
# gets a spine of its own: a buffer at the channel's west entrance, fed from the
# trunk's last net, drives the channel's four macro gates along the channel, and
# each gate takes its lead from one or two buffers beside it.
proc channel_spine {pair} {
  global block dbu trunk_buffer_names
  set trunk_net [[[$block findInst [lindex $trunk_buffer_names end]] findITerm X] getNet]
  set pins {}
  set west 1e9
  foreach memory [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach half {lo hi} {
      set name u_hist_path.g_rmw\[$memory\].u_rmw.u_sram.u_$half
      set clock_pin [[$block findInst $name.u_icg.u_cell] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $trunk_net
      lappend pins [get_pins $name.u_icg.u_cell/CLK]
      set box [[$block findInst $name.u_macro] getBBox]
      set west [expr {min($west, double([$box xMin]) / $dbu)}]
      if {$half eq "lo"} {
        set channel_top [expr {double([$box yMin]) / $dbu}]
      } else {
        set channel_bottom [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
  set location [list [expr {$west - 12.0}] [expr {($channel_top + $channel_bottom) / 2}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
    -buffer_name clk_hist_spine_$pair -net_name clk_hist_spine_$pair]
  set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts [format "SPINE %d at %.1f %.1f um, driving %d HIST macro gates" $pair {*}$location [llength $pins]]
  return $net
}

proc choose_spine_lead {index spine} {
  global block lead_low lead_high lead_target lead_firsts lead_seconds
  set rmw u_hist_path.g_rmw\[[expr {$index / 2}]\].u_rmw
  set half [lindex {lo hi} [expr {$index % 2}]]
  set gate_name $rmw.u_sram.u_$half.u_icg.u_cell
  set gate [$block findInst "u_hist_path.g_rmw\[[expr {$index / 2}]\].u_rmw.u_sram.u_$half.u_icg.u_cell"]
  set clock_pin [$gate findITerm CLK]
  set chain {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![string match lead_buffer_${index}_* [$driver getName]]} {
      break
    }
    unset_dont_touch [get_cells [$driver getName]]
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  lead_connect $clock_pin $spine $chain
  set trials [lmap cell $lead_firsts {list $cell}]
  foreach first $lead_seconds {
    foreach second $lead_seconds {
      lappend trials [list $first $second]
    }
  }
  set chosen {}
  foreach cells $trials {
    set trims [lead_trim $gate_name $cells $index]
    estimate_parasitics -placement
    lassign [lead_of $rmw $half] lead
    lead_connect $clock_pin $spine $trims
    puts [format "LEAD %s %s spine through %s: lead %.3f ns" $rmw $half $cells $lead]
    if {$lead >= $lead_low && $lead <= $lead_high && ($chosen eq {} || abs($lead - $lead_target) < abs([lindex $chosen 1] - $lead_target))} {
      set chosen [list $cells $lead]
    }
  }
  if {$chosen eq {}} {
    error "no buffers on its spine give $rmw $half a lead of $lead_low to $lead_high ns"
  }
  set trims [lead_trim $gate_name [lindex $chosen 0] $index]
  set_dont_touch [get_cells $trims]
  estimate_parasitics -placement
  lassign [lead_of $rmw $half] lead capture macro
  puts [format "LEAD %s %s after: spine through {%s}, capture early %.3f ns, macro late %.3f ns, lead %.3f ns" $rmw $half \
    [lindex $chosen 0] $capture $macro $lead]
}

# HIST_CLOCK_LEAD=0 leaves the tree as built, for a comparison run.
estimate_parasitics -placement
set lead_macros [expr {[setting HIST_CLOCK_LEAD 1] ? 8 : 0}]
set spines {}
if {$lead_macros > 0} {
  set spines [list [channel_spine 0] [channel_spine 1]]
}
for {set index 0} {$index < $lead_macros} {incr index} {
  choose_spine_lead $index [lindex $spines [expr {$index / 4}]]
}
detailed_placement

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

# PROF READ DATA
# Repair leaves weak buffers and inverter pairs on some PROF read data bits,
# which then drive the long wire to the capture register in most of a
# nanosecond. Every buffer and inverter between a PROF macro's A_DOUT and its
# capture register is sized up to a strong one.
set sized_buffers 0
foreach macro [get_cells -hierarchical {u_tracker.g_lane*.u_lane.u_sram.u_macro}] {
  foreach pin [get_pins -of_objects $macro -filter {direction == output}] {
    if {![string match */A_DOUT* [get_full_name $pin]]} {
      continue
    }
    set pending [list [get_nets -of_objects $pin]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [get_pins -of_objects $net -filter {direction == input}] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} {
          continue
        }
        if {$drive < 4} {
          replace_cell $cell sg13g2_${kind}_8
          incr sized_buffers
        }
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter {direction == output}]]
      }
    }
  }
}
puts "PROF READ DATA $sized_buffers buffers and inverters sized to drive 8"
detailed_placement

# LEAD AFTER REPAIR
# Legalizing the lead buffers and the repairs around the capture registers
# move a lead by up to 0.06 ns, so a lead that has left its window is chosen
# again on the repaired layout.
estimate_parasitics -placement
set chosen_again 0
for {set index 0} {$index < $lead_macros} {incr index} {
  set rmw u_hist_path.g_rmw\[[expr {$index / 2}]\].u_rmw
  set half [lindex {lo hi} [expr {$index % 2}]]
  set lead [lindex [lead_of $rmw $half] 0]
  if {$lead < $lead_low || $lead > $lead_high} {
    puts [format "LEAD %s %s after repair %.3f ns, chosen again" $rmw $half $lead]
    choose_spine_lead $index [lindex $spines [expr {$index / 4}]]
    incr chosen_again
  }
}
if {$chosen_again > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.1
  detailed_placement
}
estimate_parasitics -placement
for {set index 0} {$index < $lead_macros} {incr index} {
  set rmw u_hist_path.g_rmw\[[expr {$index / 2}]\].u_rmw
  set half [lindex {lo hi} [expr {$index % 2}]]
  puts [format "LEAD %s %s final %.3f ns" $rmw $half [lindex [lead_of $rmw $half] 0]]
}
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
