source [file join [file dirname [info script]] setup.tcl]

# The stage runs twice, the second round on the first's extracted result, since
# a lead trimmed on estimates can land outside its window once routed.
set eco_from [setting ECO_FROM route]
set eco_to [setting ECO_TO eco]
load_stage $eco_from
load_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]

# EXTRACTION
# Earlier stages leave setRC.tcl's estimate figures on the layers, with cuts
# at a tenth of their resistance, which reads hold on the long clock trunks up
# to 0.09 ns too well. The extraction takes the technology LEF's resistances.
proc lef_resistances {lef_file} {
  set tech [ord::get_db_tech]
  set layer ""
  set stream [open $lef_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $stream
}

set spef_file $results_dir/$eco_to.spef
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set kept [lmap layer [$tech getLayers] { list $layer [$layer getResistance] }]
  lef_resistances $::tech_lef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::spef_file
  read_spef $::spef_file
  foreach pair $kept { [lindex $pair 0] setResistance [lindex $pair 1] }
}

# FIGURES
proc report_figures {label} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set ths [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts [format "ECO %-6s %-10s setup %+.3f ns (tns %.3f)  hold %+.3f ns (tns %.3f)" \
      $label [$scene name] $setup $tns $hold $ths]
  }
  puts [format "ECO %-6s limits: slew %d  capacitance %d  fanout %d  cells %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count] [llength [$::block getInsts]]]
}

proc worst_slack {min_max} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $min_max] * 1e9)}]
  }
  return $worst
}

# Each cell's master, place and status, and each net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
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

proc pass_through {reason} {
  puts "ECO: nothing to repair ($reason); $::eco_from.odb is passed through unchanged"
  file copy -force $::results_dir/$::eco_from.odb $::results_dir/$::eco_to.odb
  file copy -force $::results_dir/$::eco_from.def $::results_dir/$::eco_to.def
  exit 0
}

# BEFORE
# Margins over sign-off's limits: hold is aimed at 0.08 ns for 0.05 ns at sign-off.
set hold_margin 0.08
set setup_margin 0.1
extract_routed
report_figures before
lassign [snapshot] cells_before nets_before

# HIST MACRO CLOCK LEAD
# The tree stage sets each lead on estimated wires, and extraction moves it by
# up to 0.09 ns. The macro clocks are clk_hist's earliest sinks, so a lead adds
# to the skew as the latest sink less its memory's earliest capture clock. Each
# lead aims at 0.15 ns, or lower where that sum would pass 0.50 ns, and one more
# than 0.015 ns off its aim is trimmed here by sizing that macro's lead buffers,
# or making one a delay cell where the sizes alone cannot bring the macro clock
# later, to the choice nearest it. A choice whose estimate leaves the clock
# check's window for the bank, less 0.02 ns for extraction, is taken only when
# no choice stays inside, and then only if the present lead is outside too.
set lead_aim 0.15
set lead_skew_budget 0.50
set lead_windows {0 {0.00 0.20} 1 {0.00 0.17}}
set lead_window_margin 0.02
proc lead_of {rmw half} {
  set capture_early 1e9
  foreach pin [get_pins $rmw.rd_data*/D] {
    set path [lindex [find_timing_paths -corner slow -path_delay max -to $pin] 0]
    set capture_early [expr {min($capture_early, [$path target_clk_delay])}]
  }
  set path [lindex [find_timing_paths -corner slow -path_delay min -to [get_pins $rmw.u_sram.u_$half.u_macro/A_ADDR[0]]] 0]
  return [expr {($capture_early - [$path target_clk_delay]) * 1e9}]
}

proc size_choices {count} {
  if {$count == 0} {
    return [list {}]
  }
  set choices {}
  foreach rest [size_choices [expr {$count - 1}]] {
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      lappend choices [concat $cell $rest]
    }
  }
  return $choices
}

# The leads are judged as the clock check times them, on its own extraction of
# the layout, which reads some of them up to 0.06 ns apart from this stage's.
proc checked_leads {} {
  set def $::results_dir/$::eco_to.lead_probe.def
  write_def $def
  catch {exec env DEF=$def CLOCK_CORNER=slow CLOCK_MODE=func openroad -no_init -exit \
    $::repo_dir/scripts/clock_check.tcl > $::results_dir/$::eco_to.lead_probe.log 2>@1}
  set leads [dict create]
  set stream [open $::results_dir/$::eco_to.lead_probe.log]
  while {[gets $stream line] >= 0} {
    if {[regexp {^LEAD func slow u_hist_path\.g_rmw\[(\d)\] (lo|hi): capture early ([0-9.]+) ns, .*, lead (-?[0-9.]+) ns} \
      $line -> memory half capture lead]} {
      dict set leads "$memory $half" $lead
      set ::capture_early($memory) $capture
    } elseif {[regexp {^CLOCK func slow clk_hist: .* insertion ([0-9.]+) ns} $line -> latest]} {
      set ::latest_sink $latest
    }
  }
  close $stream
  file delete $def
  if {[dict size $leads] != 8 || ![info exists ::latest_sink]} {
    error "the clock check timed [dict size $leads] of the 8 HIST macro leads or no clk_hist insertion"
  }
  return $leads
}

set leads_checked [checked_leads]
set lead_trims {}
for {set index 0} {$index < 8} {incr index} {
  set rmw u_hist_path.g_rmw\[[expr {$index / 2}]\].u_rmw
  set half [lindex {lo hi} [expr {$index % 2}]]
  set lead [dict get $leads_checked "[expr {$index / 2}] $half"]
  set buffers [lsort [lmap inst [$block getInsts] {
    if {![string match lead_buffer_${index}_* [$inst getName]]} continue
    $inst getName
  }]]
  set memory [expr {$index / 2}]
  set target [expr {max(0.03, min($lead_aim, $lead_skew_budget - ($latest_sink - $capture_early($memory))))}]
  if {abs($lead - $target) <= 0.015} {
    puts [format "ECO lead %s %s %.3f ns, kept (aim %.3f ns)" $rmw $half $lead $target]
  } elseif {[llength $buffers] == 0} {
    puts [format "ECO lead %s %s %.3f ns, no lead buffer to size" $rmw $half $lead]
  } else {
    lappend lead_trims [list $rmw $half $lead $buffers $target]
  }
}
set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {[worst_slack min] >= $hold_margin && [worst_slack max] >= $setup_margin && $limit_count == 0 && [llength $lead_trims] == 0} {
  pass_through "hold and setup above their margins, no limit broken, every lead within its window"
}

# REPAIR
# Cells stay where they stand and logic keeps its pins, so only new and
# resized cells need a place and only their nets new wires.
global_route -start_incremental

# Sized cells lose their extracted wires until the next extraction, so each
# choice is weighed on placement estimates, shifted by the gap between the
# checked and the estimated lead of the buffers as routed.
if {[llength $lead_trims] > 0} {
  estimate_parasitics -placement
}
foreach trim $lead_trims {
  lassign $trim rmw half lead buffers target
  regexp {g_rmw\[(\d)\]} $rmw -> memory
  lassign [dict get $lead_windows [expr {$memory / 2}]] window_low window_high
  set inside_low [expr {$window_low + $lead_window_margin}]
  set inside_high [expr {$window_high - $lead_window_margin}]
  set gap [expr {$lead - [lead_of $rmw $half]}]
  set present [lmap name $buffers {get_property [get_cells $name] ref_name}]
  unset_dont_touch [get_cells $buffers]
  set best {}
  set best_inside {}
  foreach sizes [size_choices [llength $buffers]] {
    foreach name $buffers cell $sizes {
      replace_cell [get_cells $name] $cell
    }
    set trial [expr {[lead_of $rmw $half] + $gap}]
    if {$best eq {} || abs($trial - $target) < abs([lindex $best 1] - $target)} {
      set best [list $sizes $trial]
    }
    if {$trial >= $inside_low && $trial <= $inside_high \
        && ($best_inside eq {} || abs($trial - $target) < abs([lindex $best_inside 1] - $target))} {
      set best_inside [list $sizes $trial]
    }
  }
  if {$best_inside ne {}} {
    set best $best_inside
  } elseif {$lead >= $window_low && $lead <= $window_high} {
    set best [list $present $lead]
  }
  foreach name $buffers cell [lindex $best 0] {
    replace_cell [get_cells $name] $cell
  }
  set_dont_touch [get_cells $buffers]
  puts [format "ECO lead %s %s %.3f ns, estimate %.3f ns lower, buffers sized to %s for %.3f ns" $rmw $half $lead $gap \
    [lindex $best 0] [lindex $best 1]]
}
if {[llength $lead_trims] > 0} {
  read_spef $spef_file
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# CHANGED CELLS
set new_cells {}
set resized_cells {}
set free_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $name
    dict set free_cells $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
    dict set free_cells $name 1
  }
}
set removed_cells [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]
puts "ECO: [llength $new_cells] new, [llength $resized_cells] resized, [llength $removed_cells] removed cells"
if {[llength $new_cells] + [llength $resized_cells] + [llength $removed_cells] == 0} {
  global_route -end_incremental
  pass_through "the repairs changed no cell"
}

# PLACEMENT OF NEW CELLS
# Unchanged cells are locked, so the legalizer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
lassign [snapshot] cells_after nets_after
set moved_cells {}
dict for {name record} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $record} {
    lappend moved_cells $name
  }
}
set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed_nets $name
  }
}
foreach name $moved_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$net getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
set unwired 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO: [llength $moved_cells] cells moved or resized, [llength $changed_nets] nets changed, $unwired wires removed"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results_dir/eco_drc.rpt -verbose 1
global_connect
check_antennas -report_file $results_dir/eco_antenna.rpt

# AFTER
extract_routed
report_figures after
set leads_checked [checked_leads]
for {set index 0} {$index < 8} {incr index} {
  set half [lindex {lo hi} [expr {$index % 2}]]
  puts [format "ECO after  lead u_hist_path.g_rmw\[%d\] %s %.3f ns, %.3f ns checked" [expr {$index / 2}] $half \
    [lead_of u_hist_path.g_rmw\[[expr {$index / 2}]\].u_rmw $half] [dict get $leads_checked "[expr {$index / 2}] $half"]]
}
save_stage $eco_to
