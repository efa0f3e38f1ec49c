source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog [setting SYNTH_NETLIST $results_dir/synth.v]
link_design $design

# Cells of the modules that synthesis kept take the dotted names of the rest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first / [$inst getName]] >= 0} {
    $inst rename [string map {/ .} [$inst getName]]
  }
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# OUTLINE
# The core holds every instance, macros included, at the starting utilization,
# with the long sides north and south. Scan replacement comes after the outline,
# so each plain flop is counted at the area of its scan twin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [setting CORE_UTILIZATION 0.53]
set aspect 1.4
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34                     ;# rows snap to multiples of their height
set core_width [expr {$site_width * round(sqrt($instance_area / $utilization * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($instance_area / $utilization / $core_width / $row_height)}]
puts [format "OUTLINE at %.0f %% of %.0f um2 would be a core of %.2f x %.2f um" \
  [expr {100.0 * $utilization}] $instance_area $core_width $core_height]

# The outline of release 5.0 is fixed from 53 % of release 4.0's 2,238,852 um2 of
# instances at 1.4:1, so a later netlist is placed on the same die.
set core_width 2431.68
set core_height 1738.80
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The rows snap the core to the site grid, so the macros take its real edges.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "FLOORPLAN instances %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f %%" \
  $instance_area $die_width $die_height $core_width $core_height [expr {100.0 * $instance_area / $core_width / $core_height}]]

# TRACKS
# Metal1 to Metal5 get the cells' own grid (0.48 um across, 0.42 um up), not the
# layers' pitches, so that pins land on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# HIST fills the northeast as two pairs of rows and PROF the southeast as one
# pair. In a pair the pin edges face a shared channel: the upper row keeps R0
# (pins on its south edge) and the lower row is mirrored (MX, pins on its north
# edge). The two HIST pairs stand back to back.
#
# The outline's extra height goes to the three channels, each 4.0's 120 um plus
# six GCells of 7.2 um, which leaves 56.18 um between the stacks. Steps of whole
# GCells keep the macro edges where they sat on the routing grid: at 144 and
# 136 um an edge 0.2 um above a GCell boundary made the global router count the
# whole row of GCells below it as full.
set macro_gap [setting MACRO_GAP 20.0]
set hist_channel [setting HIST_CHANNEL 163.2]
set hist_back_gap 40.0
set prof_channel [setting PROF_CHANNEL 163.2]
set macro_halo 20.0

proc snap {value} {
  return [expr {0.005 * round($value / 0.005)}]
}

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Each logical HIST memory takes one column of a pair, its low macro above the
# channel and its high macro below, so that its read selection and its RMW lane
# sit in the channel between them. Bank 0 (memories 0 and 1) takes the northern
# pair and bank 1 the southern.
lassign [master_size $hist_master] hist_width hist_height
set hist_x(0) [snap [expr {$core_x1 - 2 * $hist_width - $macro_gap}]]
set hist_x(1) [snap [expr {$core_x1 - $hist_width}]]
set hist_row_y(0) [snap [expr {$core_y1 - $hist_height}]]
set hist_row_y(1) [snap [expr {$hist_row_y(0) - $hist_channel - $hist_height}]]
set hist_row_y(2) [snap [expr {$hist_row_y(1) - $hist_back_gap - $hist_height}]]
set hist_row_y(3) [snap [expr {$hist_row_y(2) - $hist_channel - $hist_height}]]
set hist_macros [macros_of $hist_master 8]
for {set memory 0} {$memory < 4} {incr memory} {
  set pair [expr {$memory / 2}]
  set column [expr {$memory % 2}]
  foreach half {lo hi} row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] orientation {R0 MX} {
    set wanted u_hist_path.g_rmw\[$memory\].u_rmw.u_sram.u_$half.u_macro
    set inst [lindex $hist_macros [lsearch -exact [string map {\\ {}} $hist_macros] $wanted]]
    if {$inst eq ""} {
      error "no HIST macro $wanted"
    }
    place_macro -macro_name $inst -location [list $hist_x($column) $hist_row_y($row)] -orientation $orientation -exact
  }
}

lassign [master_size $prof_master] prof_width prof_height
set prof_x(0) [snap [expr {$core_x1 - 2 * $prof_width - $macro_gap}]]
set prof_x(1) [snap [expr {$core_x1 - $prof_width}]]
set prof_lower_y [snap $core_y0]
set prof_upper_y [snap [expr {$prof_lower_y + $prof_height + $prof_channel}]]
foreach inst [macros_of $prof_master 4] slot {0 1 2 3} {
  set column [expr {$slot % 2}]
  if {$slot < 2} {
    place_macro -macro_name $inst -location [list $prof_x($column) $prof_upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $inst -location [list $prof_x($column) $prof_lower_y] -orientation MX -exact
  }
}

foreach inst [concat $hist_macros [macros_of $prof_master 4]] {
  [$block findInst $inst] setPlacementStatus FIRM
  set_macro_halo -macro_name $inst -halo [list $macro_halo $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The router keeps Metal1 only 0.18 um from a macro's obstruction, where the
# kit's deck asks 0.22 um beside a wide shape, and on the first 5.0 layout two
# Metal1 wires at the PROF channel's mouth ran 0.21 um below a macro's edge.
# Metal1 is therefore kept 1 um clear of every macro.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keepout [expr {round(1.0 * $dbu)}]
foreach inst [concat $hist_macros [macros_of $prof_master 4]] {
  set box [[$block findInst $inst] getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}
puts [format "MACROS HIST rows at %.2f %.2f %.2f %.2f um, PROF rows at %.2f %.2f um, %.2f um between the stacks" \
  $hist_row_y(0) $hist_row_y(1) $hist_row_y(2) $hist_row_y(3) $prof_upper_y $prof_lower_y \
  [expr {$hist_row_y(3) - $prof_upper_y - $prof_height}]]

# PLACEMENT BLOCKAGES
# The band between the PROF and HIST stacks is held nearly empty. Without it the
# tracker core settles there, and the PROF channel's nets climb past the upper
# PROF row through the gap between the macros and the east margin, which
# overflow.
set band_bottom [expr {$prof_upper_y + $prof_height}]
create_blockage -region [list $prof_x(0) $band_bottom $core_x1 $hist_row_y(3)] -max_density 10

# PINS
source $flow_dir/pins.tcl

# SCAN CELLS
# Scan replacement must run before the grid is built.
source [setting SCAN_REPLACE_TCL $flow_dir/scan_replace.tcl]

# POWER GRID
source $flow_dir/pdn.tcl

save_stage floorplan
