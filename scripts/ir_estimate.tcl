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

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set voltage_file $out_dir/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Worst instance terminal
  set stream [open $voltage_file]
  gets $stream
  set worst -1
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $stream
  puts [format "IR %s %s %s %s: %.3f mV, %.3f %% of %.2f V, at %s" $net_name $corner \
    $resistances $sources [expr {$worst * 1e3}] [expr {$worst / $volts * 100}] $volts $place]
}
