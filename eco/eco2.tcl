source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set start_db [setting START_DB $repo_dir/build/$design/final.odb]
set mapping_file [setting MAPPING $eco_dir/mapping.tsv]
set eco_sdc_file [setting ECO_SDC $eco_dir/shot_overrun.sdc]

read_db $start_db
read_sdc $sdc_file
read_sdc $eco_sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# START POINT
# Every cell's master, place and orientation, to prove at the end that only metal changed.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_touch_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
set start_fixed_nets [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED" ? [$net getName] : [continue]}}]
puts "ECO start: [dict size $start_cells] cells, [llength [$block getNets]] nets"

# MAPPING
# One row a pin: instance, pin, net, role. A net that the start layout lacks is created.
set mapping {}
set handle [open $mapping_file]
gets $handle header
if {$header ne "instance\tpin\tnet\trole"} {
  error "eco: $mapping_file has the header '$header'"
}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] inst_name pin net_name role
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  lappend mapping [list $inst_name $pin $net_name]
}
close $handle

set changed_nets [dict create]
foreach row $mapping {
  lassign $row inst_name pin net_name
  set old_net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {$old_net ne "NULL"} {
    dict set changed_nets [$old_net getName] 1
  }
  dict set changed_nets $net_name 1
}
puts "ECO mapping: [llength $mapping] pins, [dict size $changed_nets] nets changed"

# HELD NETS
# Every net that the mapping leaves alone is held with fixed wiring, so the
# router neither rips it up nor moves it aside for a new branch. dont_touch
# alone let it move seven neighbours.
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      $net setWireType FIXED
    }
    incr held
  }
}
puts "ECO held nets: $held"

# REWIRING
# New branches are routed below Metal5, so that Metal5, Via4 and the top metals
# stay as drawn. The router's own command for a net's layers comes from the
# tool hooks (ECO_HOOKS).
source [setting ECO_HOOKS $repo_dir/tools/eco_hooks.tcl]
set_routing_layers -signal Metal2-Metal4 -clock Metal4-Metal5
foreach row $mapping {
  lassign $row inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set inst_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_touch
}
eco_branch_layers [dict keys $changed_nets] Metal2 Metal4

# A net left with its driver alone loses its wire, which would short the pins
# that it reached. Every other changed net keeps its wire: no global route
# session is opened, since one lays the changed nets anew and drops old wire.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [$net getWire] ne "NULL"} {
    puts "ECO wire removed: $name has no load left"
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE
# The top layer stays Metal5: a lower one would route again every net with wire above it.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results_dir/eco_drc.rpt -verbose 1

# ANTENNAS
# No diode can be added, so a violation is cured by a jump to another layer.
set antenna_count [check_antennas -report_file $results_dir/eco_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results_dir/eco_drc.rpt -verbose 1
  set antenna_count [check_antennas -report_file $results_dir/eco_antenna.rpt]
}
puts "ECO antenna violations: $antenna_count"

# Violations left by the router stop the stage: a held net cannot make way.
set stream [open $results_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "ECO route violations: $violations"
if {$violations > 0} {
  error "eco: $violations route violations, see $results_dir/eco_drc.rpt"
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED" && [$net getName] ni $start_fixed_nets} {
      $net setWireType ROUTED
    }
    $net setDoNotTouch [expr {[$net getName] in $start_touch_nets}]
  }
}

# CELLS UNCHANGED
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    puts "ECO FAIL: cell $name added"
    incr faults
  } elseif {[dict get $start_cells $name] ne $now} {
    puts "ECO FAIL: cell $name changed from [dict get $start_cells $name] to $now"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "ECO FAIL: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
  incr faults
}
if {$faults > 0} {
  error "eco: $faults cells changed"
}
puts "ECO cells unchanged: [llength [$block getInsts]]"

# TIMING
# Extracted as flow/eco.tcl does, with the technology LEF's resistances.
load_modes
read_sdc -mode func $eco_sdc_file
read_sdc -mode shift $eco_sdc_file
set tech [ord::get_db_tech]
set kept_resistances [lmap layer [$tech getLayers] { list $layer [$layer getResistance] }]
set lef_layer ""
set stream [open $tech_lef]
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set lef_layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set lef_layer ""
  } elseif {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $lef_layer setResistance $ohms
  }
}
close $stream
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
foreach pair $kept_resistances { [lindex $pair 0] setResistance [lindex $pair 1] }

foreach scene [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  puts [format "ECO %-10s setup %+.3f ns  hold %+.3f ns" [$scene name] $setup $hold]
}
puts [format "ECO limits: slew %d  capacitance %d  fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# New paths: the detect into the toggle, the crossing, the register bits, the read data and the interrupt.
foreach {label from to} {
  toggle      {}                          spare_40_flop0/D
  crossing    spare_40_flop0/CLK          spare_39_flop0/D
  status4     {}                          spare_68_flop0/D
  enable4     {}                          spare_34_flop0/D
  irq         {}                          u_ahb_regs.ctl_irq$_DFF_PP0_/D
  read4       {}                          ahb_hrdata[4]
  read8       {}                          ahb_hrdata[8]
} {
  foreach min_max {max min} {
    set args [list -to [get_pins -quiet $to]]
    if {[llength [get_pins -quiet $to]] == 0} {
      set args [list -to [get_ports $to]]
    }
    if {$from ne ""} {
      lappend args -from [get_pins $from]
    }
    set paths [find_timing_paths {*}$args -path_delay $min_max -sort_by_slack]
    if {[llength $paths] == 0} {
      puts [format "ECO path %-9s %s unconstrained" $label $min_max]
      continue
    }
    puts [format "ECO path %-9s %s slack %+.3f ns" $label $min_max [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}
report_checks -through [get_pins spare_41_ao21/X] -format full_clock_expanded -fields {slew cap fanout}
report_checks -to [get_pins spare_39_flop0/D] -format full_clock_expanded -fields {slew cap fanout}
report_checks -to [get_ports {ahb_hrdata[4]}] -format full_clock_expanded -fields {slew cap fanout}

# RESULTS
save_stage final
write_verilog $results_dir/final.v
# The copy takes the stage's time, or make would take it for older than its stamp.
file copy -force $repo_dir/build/$design/scan_chains.txt $results_dir/scan_chains.txt
file mtime $results_dir/scan_chains.txt [clock seconds]

set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$hist_master.gds $sram_dir/gds/$prof_master.gds]
exec klayout -zz -r $repo_dir/flow/gds_merge.py \
  -rd def=$results_dir/final.def -rd gds=$results_dir/final.gds -rd top=$design \
  -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] -rd cells=[join $cell_gds] \
  -rd map=$platform_dir/sg13g2.map \
  -rd {allow_empty=^RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$} >@ stdout 2>@ stderr
