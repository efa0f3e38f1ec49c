proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set def_file [setting IR_DEF $repo_dir/build/magelang_scr/final.def]
set out_dir [setting IR_OUT [file dirname $def_file]/ir]
set corner [setting IR_CORNER typ]
set resistances [setting IR_RES lef]
set sources [setting IR_SOURCES edges]
set activity [setting IR_ACTIVITY default]
set spef_file [setting IR_SPEF ""]
file mkdir $out_dir

# LIBRARIES AND LAYOUT
set cell_libs {typ sg13g2_stdcell_typ_1p20V_25C slow sg13g2_stdcell_slow_1p08V_125C}
set macro_libs {typ typ_1p20V_25C slow slow_1p08V_125C}
set volts [dict get {typ 1.20 slow 1.08} $corner]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/[dict get $cell_libs $corner].lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_[dict get $macro_libs $corner].lib
}
read_def $def_file
read_sdc $repo_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
}

# LAYER RESISTANCES
# The layout stages run with the estimate figures of setRC.tcl on their layers,
# which put Metal1 at ten times and the cuts at a tenth of the technology LEF's
# values. The estimate mode reproduces the database that the stages leave.
if {$resistances eq "estimate"} {
  source $platform_dir/setRC.tcl
}
puts [join [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  format "%s %.4g" [$layer getName] [$layer getResistance]
}] ", "]

# ACTIVITY
if {$activity eq "default"} {
  set_power_activity -input -activity 0.2
} else {
  # The sign-off run's activity annotation keeps its table in this namespace.
  namespace eval ::so {}
  source $activity
}
report_power

# SOURCES
# Every supply pin holds three TopMetal2 shapes per strap: the whole strap and a
# 2 um piece at each end. The solver holds every pin shape at the rail voltage,
# so the pins mode makes each strap ideal over its length. The edges mode keeps
# the two end pieces alone, where the chip grid joins the straps.
set block [ord::get_db_block]
set die_width [[$block getDieArea] xMax]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set kept 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set boxes [$pin getBoxes]
      if {$sources eq "edges"} {
        set ends [lmap box $boxes {
          if {[$box xMin] > 0 && [$box xMax] < $die_width} continue
          if {[$box xMax] - [$box xMin] >= $die_width} continue
          list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach end $ends { odb::dbBox_create $pin {*}$end }
        $pin setPlacementStatus FIRM
        set boxes [$pin getBoxes]
      }
      incr kept [llength $boxes]
    }
  }
  puts "SOURCES $net_name $sources: $kept shapes"
}

# MACROS
# Each macro supply pin must appear in the solution of its rail, so that the
# drop counts the macros' current where it enters the grid.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      lappend macro_pins [expr {$type eq "POWER" ? "VDD" : "VSS"}] [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]
    }
  }
}
set macro_count [llength [lsort -unique [lmap {net inst pin} $macro_pins {set inst}]]]
puts "MACROS $macro_count macros, [expr {[llength $macro_pins] / 3}] supply pins"

# LIMIT
set handle [open $repo_dir/signoff/magelang_scr.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {(?n)^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  puts "IR ESTIMATE FAILED: the limits give no ir_drop_pct"
  exit 1
}

# ANALYSIS
set failures 0
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message] || ![file exists $voltage_file]} {
    puts "IR $net_name: no solution ($message)"
    incr failures
    continue
  }

  # Worst instance terminal, and the worst of each macro's supply pins
  set stream [open $voltage_file]
  gets $stream
  set worst -1
  set terminals 0
  array unset macro_drop
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    incr terminals
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
    set key [string map {\\ {}} $inst]/$terminal
    if {![info exists macro_drop($key)] || $drop > $macro_drop($key)} {
      set macro_drop($key) $drop
    }
  }
  close $stream

  set missing 0
  set macro_worst -1
  foreach {net inst pin} $macro_pins {
    if {$net ne $net_name} {
      continue
    }
    if {![info exists macro_drop($inst/$pin)]} {
      puts "IR $net_name: macro supply pin $inst/$pin is not in the solution"
      incr missing
    } elseif {$macro_drop($inst/$pin) > $macro_worst} {
      set macro_worst $macro_drop($inst/$pin)
      set macro_place $inst/$pin
    }
  }
  set pct [expr {$worst / $volts * 100}]
  puts [format "IR %s %s %s %s: %.3f mV, %.3f %% of %.2f V, at %s" $net_name $corner \
    $resistances $sources [expr {$worst * 1e3}] $pct $volts $place]
  if {$macro_worst >= 0} {
    puts [format "IR %s macros: worst %.3f mV at %s, %d supply pins missing, %d terminals solved" $net_name \
      [expr {$macro_worst * 1e3}] $macro_place $missing $terminals]
  }
  if {$missing > 0 || $macro_worst < 0 || $pct > $limit_pct} {
    incr failures
  }
}

if {$failures > 0} {
  puts "IR ESTIMATE FAILED: $failures rails over $limit_pct % or without every macro supply pin"
  exit 1
}
puts "IR ESTIMATE PASSED: both rails within $limit_pct %, with the $macro_count macros' supply pins"
