# SPARE CELLS
# Runs after the first global placement and before the scan chains are stitched.
# Each cluster holds two scan flops and one gate of each common function, so a
# later fix can be made in metal alone. Gate inputs are tied high and outputs
# left open. Flops take a clock from the domain around them and are stitched
# into its chain like any other register, with D tied high and reset inactive.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_reach 150.0                  ;# from every cell to a spare of each function, um
set spare_tie_fanout 8                 ;# the libraries' fanout limit
set spare_flop_master sg13g2_sdfrbp_1
set spare_tie_master sg13g2_tiehi

# Cells of one cluster in three rows, bottom to top and left to right: {name master}.
# The gates take the middle row, so that each lies close to the centre.
set spare_rows {
  {{flop0 sg13g2_sdfrbp_1}}
  {{nand2 sg13g2_nand2_1} {nor2 sg13g2_nor2_1} {mux2 sg13g2_mux2_1} {inv0 sg13g2_inv_1} {inv1 sg13g2_inv_1} {ao21 sg13g2_a21o_1} {buf sg13g2_buf_1}}
  {{flop1 sg13g2_sdfrbp_1}}
}

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Inputs that take a tie: every input of a gate, and D and RESET_B of a flop
proc spare_tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$master getName] eq $::spare_flop_master && [$mterm getName] ni {D RESET_B}} {
      continue
    }
    lappend pins [$mterm getName]
  }
  return $pins
}

# Ties complete the cluster, as many as the fanout limit needs, each on the
# row that is shortest at the time.
set spare_load_count 0
foreach row $spare_rows {
  foreach cell $row {
    incr spare_load_count [llength [spare_tied_pins [spare_master [lindex $cell 1]]]]
  }
}
set spare_tie_count [expr {($spare_load_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set i 0} {$i < $spare_tie_count} {incr i} {
  set widths [lmap row $spare_rows {
    tcl::mathop::+ {*}[lmap cell $row {spare_um [[spare_master [lindex $cell 1]] getWidth]}]
  }]
  set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset spare_rows $shortest end+1 [list tie$i $spare_tie_master]
}

# CLUSTER SHAPE
# Offsets of each cell from the cluster's lower left corner, and the distance
# from the cluster's centre to its farthest gate or flop centre.
set spare_row_height [spare_um [[[lindex [$spare_block getRows] 0] getSite] getHeight]]
set spare_width 0.0
set spare_layout {}
set level 0
foreach row $spare_rows {
  set x 0.0
  foreach cell $row {
    lassign $cell name master_name
    set master [spare_master $master_name]
    lappend spare_layout [list $name $master $level $x]
    set x [expr {$x + [spare_um [$master getWidth]]}]
  }
  set spare_width [expr {max($spare_width, $x)}]
  incr level
}
set spare_row_count [llength $spare_rows]
set spare_height [expr {$spare_row_count * $spare_row_height}]
set spare_spread 0.0
foreach cell $spare_layout {
  lassign $cell name master level x
  if {[$master getName] eq $spare_tie_master} {
    continue
  }
  set dx [expr {$x + [spare_um [$master getWidth]] / 2 - $spare_width / 2}]
  set dy [expr {($level + 0.5) * $spare_row_height - $spare_height / 2}]
  set spare_spread [expr {max($spare_spread, hypot($dx, $dy))}]
}

# ROW SAMPLES
# Every other row is sampled at a fixed step. A sample stands for the cells
# within half a step of it, so the grid covers each sample to the reach less
# that and less the cluster's own spread. The legalizer keeps every cell out
# of placement blockages, even partial ones, so rows under them need no spare
# and take none.
set spare_step 10.0
set spare_blockages [lmap blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]
}]
proc spare_blocked {x y} {
  foreach box $::spare_blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set spare_segments {}
set spare_samples {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_segments [list [spare_um [$box xMin]] [spare_um [$box xMax]] [spare_um [$box yMin]] [$row getOrient]]
  if {round([spare_um [$box yMin]] / $spare_row_height) % 2} {
    continue
  }
  set y [expr {[spare_um [$box yMin]] + $spare_row_height}]
  for {set x [expr {[spare_um [$box xMin]] + $spare_step / 2}]} {$x < [spare_um [$box xMax]]} {set x [expr {$x + $spare_step}]} {
    if {![spare_blocked $x $y]} {
      lappend spare_samples [list $x $y]
    }
  }
}
set spare_cover [expr {$spare_reach - $spare_spread - hypot($spare_step / 2, $spare_row_height / 2)}]

# Row segments by their lower edge, for the search of a free place
array set spare_rows_at {}
foreach segment $spare_segments {
  lassign $segment x0 x1 y orient
  lappend spare_rows_at([format %.3f $y]) [list $x0 $x1 $orient]
}

# Fixed cells (the root gates), blockages and earlier clusters are kept clear of.
set spare_taken $spare_blockages
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    lappend spare_taken [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
}

proc spare_row_holds {y x0 x1} {
  set key [format %.3f $y]
  if {![info exists ::spare_rows_at($key)]} {
    return ""
  }
  foreach segment $::spare_rows_at($key) {
    lassign $segment low high orient
    if {$x0 >= $low - 1e-6 && $x1 <= $high + 1e-6} {
      return $orient
    }
  }
  return ""
}

proc spare_is_free {x0 y0 x1 y1} {
  set gap 2.0
  foreach box $::spare_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 + $gap && $bx0 < $x1 + $gap && $y0 < $by1 + $gap && $by0 < $y1 + $gap} {
      return 0
    }
  }
  return 1
}

# The free place nearest a point, on the site grid: {x y} of the lower left
# corner, or an empty list when no row within the search window has room.
set spare_row_origin [lindex [lindex $spare_segments 0] 2]
set spare_site [spare_um [[[lindex [$spare_block getRows] 0] getSite] getWidth]]
proc spare_place_near {x y} {
  set site $::spare_site
  set height $::spare_row_height
  set best {}
  set best_distance 1e9
  set base [expr {round(($y - $::spare_height / 2 - $::spare_row_origin) / $height)}]
  for {set step 0} {$step <= 40} {incr step} {
    foreach row [lsort -unique [list [expr {$base + $step}] [expr {$base - $step}]]] {
      set row_y [expr {$::spare_row_origin + $row * $height}]
      set key [format %.3f $row_y]
      if {![info exists ::spare_rows_at($key)]} {
        continue
      }
      foreach segment $::spare_rows_at($key) {
        lassign $segment low high
        set start [expr {max($low, min($high - $::spare_width, $x - $::spare_width / 2))}]
        set start [expr {$low + $site * ceil(($start - $low) / $site - 1e-6)}]
        for {set shift 0} {$shift <= 200} {incr shift 10} {
          foreach left [lsort -unique [list [expr {$start + $shift * $site}] [expr {$start - $shift * $site}]]] {
            set right [expr {$left + $::spare_width}]
            set fits [spare_is_free $left $row_y $right [expr {$row_y + $::spare_height}]]
            for {set level 0} {$fits && $level < $::spare_row_count} {incr level} {
              set fits [expr {[spare_row_holds [expr {$row_y + $level * $height}] $left $right] ne ""}]
            }
            if {!$fits} {
              continue
            }
            set distance [expr {hypot($left + $::spare_width / 2 - $x, $row_y + $::spare_height / 2 - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $left $row_y]
            }
          }
        }
      }
    }
    if {$best_distance < $step * $height} {
      break
    }
  }
  return $best
}

# PLAN
# Samples are binned by the cover radius, so that a cluster looks at the
# samples of nine bins only. A cluster is planned at a point, placed on the
# nearest free site, and covers the samples within the radius of its centre.
set spare_bin $spare_cover
set spare_sample_count [llength $spare_samples]
array set spare_x {}
array set spare_y {}
array set spare_covered {}
array set spare_in_bin {}
set index 0
foreach sample $spare_samples {
  lassign $sample x y
  set spare_x($index) $x
  set spare_y($index) $y
  set spare_covered($index) 0
  lappend spare_in_bin([expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]) $index
  incr index
}
set spare_open_count $spare_sample_count

proc spare_samples_near {x y} {
  set found {}
  set bin_x [expr {int($x / $::spare_bin)}]
  set bin_y [expr {int($y / $::spare_bin)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![info exists ::spare_in_bin($key)]} {
        continue
      }
      foreach index $::spare_in_bin($key) {
        if {hypot($::spare_x($index) - $x, $::spare_y($index) - $y) <= $::spare_cover} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

set spare_plan {}
proc spare_add {x y kind} {
  set corner [spare_place_near $x $y]
  if {$corner eq {}} {
    return 0
  }
  lassign $corner left bottom
  lappend ::spare_taken [list $left $bottom [expr {$left + $::spare_width}] [expr {$bottom + $::spare_height}]]
  lappend ::spare_plan [list $left $bottom $kind]
  foreach index [spare_samples_near [expr {$left + $::spare_width / 2}] [expr {$bottom + $::spare_height / 2}]] {
    if {!$::spare_covered($index)} {
      set ::spare_covered($index) 1
      incr ::spare_open_count -1
    }
  }
  return 1
}

# Channels: a gap under 2 radii between two macros or blockages, one above the
# other, with nothing between them. A row of clusters runs along its middle.
set spare_macros [lmap inst [$spare_block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set spare_obstacles $spare_blockages
foreach inst $spare_macros {
  set box [$inst getBBox]
  lappend spare_obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
set spare_channels {}
foreach lower $spare_obstacles {
  lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
  foreach upper $spare_obstacles {
    lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
    set x0 [expr {max($lower_x0, $upper_x0)}]
    set x1 [expr {min($lower_x1, $upper_x1)}]
    if {$x1 <= $x0 || $upper_y0 <= $lower_y1 || $upper_y0 - $lower_y1 >= 2 * $spare_cover} {
      continue
    }
    set between 0
    foreach other $spare_obstacles {
      lassign $other other_x0 other_y0 other_x1 other_y1
      if {$other_x1 > $x0 && $other_x0 < $x1 && $other_y0 >= $lower_y1 && $other_y1 <= $upper_y0} {
        set between 1
      }
    }
    if {!$between} {
      lappend spare_channels [list $x0 $x1 $lower_y1 $upper_y0]
    }
  }
}
# Channels at the same height side by side are one channel.
array set spare_channel_span {}
foreach channel $spare_channels {
  lassign $channel x0 x1 y0 y1
  set key [list $y0 $y1]
  if {[info exists spare_channel_span($key)]} {
    lassign $spare_channel_span($key) low high
    set spare_channel_span($key) [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
  } else {
    set spare_channel_span($key) [list $x0 $x1]
  }
}
foreach key [lsort [array names spare_channel_span]] {
  lassign $key y0 y1
  lassign $spare_channel_span($key) x0 x1
  set row_bottom $y1
  set row_top $y0
  foreach segment $spare_segments {
    lassign $segment low high y
    if {$y >= $y0 && $y + $spare_row_height <= $y1 && $high > $x0 && $low < $x1} {
      set row_bottom [expr {min($row_bottom, $y)}]
      set row_top [expr {max($row_top, $y + $spare_row_height)}]
    }
  }
  if {$row_top <= $row_bottom} {
    continue
  }
  set half_height [expr {($row_top - $row_bottom) / 2}]
  set pitch [expr {2 * sqrt($spare_cover ** 2 - $half_height ** 2)}]
  set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    spare_add [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] [expr {($row_bottom + $row_top) / 2}] channel
  }
}

set spare_core [$spare_block getCoreArea]
set core_x0 [spare_um [$spare_core xMin]]
set core_y0 [spare_um [$spare_core yMin]]
set core_x1 [spare_um [$spare_core xMax]]
set core_y1 [spare_um [$spare_core yMax]]

# The rest of the rows get a hexagonal grid whose cells are hexagons of the
# cover radius. A grid point whose hexagon still holds open samples takes a
# cluster on the open sample nearest to it. Rows that the grid misses (by the
# edges and corners of macros) are filled: the first open sample takes the
# cluster, among points near it that cover it, that covers the most open
# samples. The grid's offset is the one of sixteen that needs the fewest
# clusters, counted on the samples alone.
set spare_pitch_x [expr {sqrt(3.0) * $spare_cover}]
set spare_pitch_y [expr {1.5 * $spare_cover}]

proc spare_nearest_open {x y covered_name} {
  upvar $covered_name covered
  set nearest {}
  set nearest_distance 1e9
  foreach index [spare_samples_near $x $y] {
    if {$covered($index)} {
      continue
    }
    set distance [expr {hypot($::spare_x($index) - $x, $::spare_y($index) - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $index
    }
  }
  return $nearest
}

proc spare_best_fill {index covered_name} {
  upvar $covered_name covered
  set step [expr {$::spare_cover / 4}]
  set best [list $::spare_x($index) $::spare_y($index)]
  set best_gain -1
  for {set dx -4} {$dx <= 4} {incr dx} {
    for {set dy -4} {$dy <= 4} {incr dy} {
      set x [expr {$::spare_x($index) + $dx * $step}]
      set y [expr {$::spare_y($index) + $dy * $step}]
      if {hypot($dx * $step, $dy * $step) > $::spare_cover || [spare_blocked $x $y]} {
        continue
      }
      set gain 0
      foreach near [spare_samples_near $x $y] {
        if {!$covered($near)} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $x $y]
      }
    }
  }
  return $best
}

proc spare_mark {x y covered_name} {
  upvar $covered_name covered
  set count 0
  foreach index [spare_samples_near $x $y] {
    if {!$covered($index)} {
      set covered($index) 1
      incr count
    }
  }
  return $count
}

# Grid and fill points for one offset of the grid, without placing them
proc spare_grid_plan {offset_x offset_y} {
  array set covered [array get ::spare_covered]
  set open $::spare_open_count
  set points {}
  for {set j -1} {$::core_y0 + $j * $::spare_pitch_y < $::core_y1 + $::spare_pitch_y} {incr j} {
    for {set i -1} {$::core_x0 + $i * $::spare_pitch_x < $::core_x1 + $::spare_pitch_x} {incr i} {
      set x [expr {$::core_x0 + ($i + $offset_x + ($j % 2) / 2.0) * $::spare_pitch_x}]
      set y [expr {$::core_y0 + ($j + $offset_y) * $::spare_pitch_y}]
      set index [spare_nearest_open $x $y covered]
      if {$index ne {}} {
        set x $::spare_x($index)
        set y $::spare_y($index)
        lappend points [list $x $y grid]
        incr open -[spare_mark $x $y covered]
      }
    }
  }
  for {set index 0} {$open > 0 && $index < $::spare_sample_count} {incr index} {
    if {!$covered($index)} {
      lassign [spare_best_fill $index covered] x y
      lappend points [list $x $y fill]
      incr open -[spare_mark $x $y covered]
    }
  }
  return $points
}

set spare_best_points {}
foreach offset_x {0.0 0.25 0.5 0.75} {
  foreach offset_y {0.0 0.25 0.5 0.75} {
    set points [spare_grid_plan $offset_x $offset_y]
    if {$spare_best_points eq {} || [llength $points] < [llength $spare_best_points]} {
      set spare_best_points $points
    }
  }
}
foreach point $spare_best_points {
  spare_add {*}$point
}

# Placed clusters sit a little off their points, which can leave a sample
# open; each such sample is filled again on the placed layout.
for {set index 0} {$spare_open_count > 0 && $index < $spare_sample_count} {incr index} {
  if {!$spare_covered($index)} {
    if {![spare_add {*}[spare_best_fill $index spare_covered] fill]} {
      error "spares: no free place near $spare_x($index) $spare_y($index)"
    }
  }
}

# Denser by the register unit and by the control of each stoppable clock (the
# module around its root gate), where fixes are most likely: a square grid at
# a pitch of the cover radius, about twice the density of the rest, over the
# middle 80 % of the unit's cells.
set spare_dense_units {u_ahb_regs}
foreach port {clk_hist clk_ro} {
  lappend spare_dense_units [regsub {\.[^.]+\.[^.]+$} [[root_gate $port] getName] ""]
}
foreach unit $spare_dense_units {
  set xs {}
  set ys {}
  foreach inst [$spare_block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cells in $unit"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * [llength $xs])}]
  set high [expr {int(0.9 * [llength $xs])}]
  set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  lassign $box x0 y0 x1 y1
  set pitch $spare_cover
  set added 0
  for {set y [expr {$y0 + $pitch / 2}]} {$y <= $y1 + $pitch / 2} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $pitch / 2}]} {$x <= $x1 + $pitch / 2} {set x [expr {$x + $pitch}]} {
      set near 0
      foreach planned $spare_plan {
        lassign $planned left bottom
        if {hypot($left + $spare_width / 2 - $x, $bottom + $spare_height / 2 - $y) < $pitch / 2} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr added [spare_add $x $y $unit]
      }
    }
  }
  puts [format "SPARE %s: %d clusters over %.0f x %.0f um" $unit $added [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# DOMAINS
# A spare flop is clocked like the registers around it. The first takes the
# clock of most of the nearest sixteen flops. The second takes another clock
# whose nearest flop lies within the reach, the closest such, so that the
# small domains, which mix with clk_hist, get spares of their own; else the
# first one's. Each hangs on its clock's root net, below the root gate where
# the clock is stoppable, so the tree builder gives it a leaf.
proc spare_clock_port {net} {
  set start $net
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "spares: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "spares: clock net [$start getName] is driven by $cell"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set spare_flops {}
array set spare_port_of_net {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_flop_master} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![info exists spare_port_of_net($key)]} {
    set spare_port_of_net($key) [spare_clock_port $clock_net]
  }
  set box [$inst getBBox]
  lappend spare_flops [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]] $spare_port_of_net($key)]
}

proc spare_domain_net {port} {
  if {[catch {root_gate $port} gate]} {
    return [[$::spare_block findBTerm $port] getNet]
  }
  return [output_net $gate]
}

# REGISTER UNIT
# The clusters nearest the register unit take both flops on clk_ahb, until at
# least eight lie within the reach of one of its cells.
set spare_unit_flops 8
set spare_unit_cells {}
foreach inst [$spare_block getInsts] {
  if {[string match u_ahb_regs.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_unit_cells [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set spare_unit_ranked {}
set index 0
foreach planned $spare_plan {
  lassign $planned left bottom
  set x [expr {$left + $spare_width / 2}]
  set y [expr {$bottom + $spare_height / 2}]
  set nearest 1e9
  foreach cell $spare_unit_cells {
    set nearest [expr {min($nearest, hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y))}]
  }
  lappend spare_unit_ranked [list $index $nearest]
  incr index
}
set spare_unit_clusters {}
foreach entry [lsort -real -index 1 $spare_unit_ranked] {
  if {2 * [llength $spare_unit_clusters] >= $spare_unit_flops} {
    break
  }
  lassign $entry index distance
  if {$distance > $spare_reach - $spare_spread} {
    error "spares: only [llength $spare_unit_clusters] clusters lie within reach of u_ahb_regs"
  }
  lappend spare_unit_clusters $index
}
puts "SPARE u_ahb_regs: clk_ahb flops in clusters [join $spare_unit_clusters {, }]"

# BUILD
set spare_scan_enable [$spare_block findNet scan_en]
if {$spare_scan_enable eq "NULL"} {
  error "spares: no net scan_en"
}
set spare_scan_mode [$spare_block findNet scan_mode]
if {$spare_scan_mode eq "NULL"} {
  error "spares: no net scan_mode"
}
set spare_branch_flops [dict create]
set spare_mid_x [expr {($core_x0 + $core_x1) / 2}]
set spare_mid_y [expr {($core_y0 + $core_y1) / 2}]
set spare_index 0
array set spare_domain_count {}
array set spare_kind_count {}
set spare_gates {}
foreach planned $spare_plan {
  lassign $planned left bottom kind
  set prefix spare_$spare_index
  set center_x [expr {$left + $spare_width / 2}]
  set center_y [expr {$bottom + $spare_height / 2}]

  set ranked [lsort -real -index 0 [lmap flop $spare_flops {
    list [expr {hypot([lindex $flop 0] - $center_x, [lindex $flop 1] - $center_y)}] [lindex $flop 2]
  }]]
  set votes [dict create]
  foreach flop [lrange $ranked 0 15] {
    dict incr votes [lindex $flop 1]
  }
  set main_port [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set other_port $main_port
  foreach flop $ranked {
    lassign $flop distance port
    if {$distance > $spare_reach} {
      break
    }
    if {$port ne $main_port} {
      set other_port $port
      break
    }
  }
  set clock_ports [list flop0 $main_port flop1 $other_port]
  if {$spare_index in $spare_unit_clusters} {
    set clock_ports [list flop0 clk_ahb flop1 clk_ahb]
  }
  incr spare_kind_count($kind)

  set loads {}
  foreach cell $spare_layout {
    lassign $cell name master level x
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$name]
    set row_y [expr {$bottom + $level * $spare_row_height}]
    $inst setOrient [spare_row_holds $row_y [expr {$left + $x}] [expr {$left + $x + [spare_um [$master getWidth]]}]]
    $inst setLocation [expr {round(($left + $x) * $spare_dbu)}] [expr {round($row_y * $spare_dbu)}]
    # Fixed, so that the timing-driven placement and the legalizer keep the grid
    $inst setPlacementStatus FIRM
    if {[$master getName] eq $spare_tie_master} {
      continue
    }
    foreach pin [spare_tied_pins $master] {
      lappend loads [$inst findITerm $pin]
    }
    if {[$master getName] eq $spare_flop_master} {
      set q_net [odb::dbNet_create $spare_block ${prefix}_${name}_q]
      [$inst findITerm Q] connect $q_net
      [$inst findITerm SCD] connect $q_net
      [$inst findITerm SCE] connect $spare_scan_enable
      set port [dict get $clock_ports $name]
      set region [expr {$center_y < $spare_mid_y ? "s" : "n"}][expr {$center_x < $spare_mid_x ? "w" : "e"}]
      dict lappend spare_branch_flops [list $port $region] $inst
      incr spare_domain_count($port)
    } else {
      lappend spare_gates [$inst getName]
    }
  }

  set tie_index 0
  for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_fanout} {
    set tie [$spare_block findInst ${prefix}_tie$tie_index]
    set net [odb::dbNet_create $spare_block ${prefix}_tie${tie_index}_high]
    [$tie findITerm L_HI] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend spare_gates [$tie getName]
    incr tie_index
  }
  incr spare_index
}

# SPARE BRANCHES
# The spare flops of each clock in each quarter of the core hang on a branch of
# their own below one clock gate, so the branch is stopped above its tree in
# function, and the gate's test enable on scan_mode lets the flops shift with
# their chain. The timer folds a tie-low on the gate's enable into a constant
# clock, which leaves the spare flops unclocked, so the enable comes from a
# flop of its own whose D sits on the tie-low. That flop loads 0 at the first
# clock edge; a fix that uses a spare flop moves its D to a tie-high.
set spare_gate_master [spare_master sg13g2_slgcp_1]
set spare_low_master [spare_master sg13g2_tielo]
set spare_high_master [spare_master sg13g2_tiehi]
foreach key [lsort [dict keys $spare_branch_flops]] {
  lassign $key port region
  set flops [dict get $spare_branch_flops $key]
  set name spare_gate_${port}_$region
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $flops])}]
  set y [expr {round($sum_y / [llength $flops])}]

  set gate [odb::dbInst_create $spare_block $spare_gate_master $name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set enable [odb::dbInst_create $spare_block [spare_master $spare_flop_master] ${name}_enable]
  set low [odb::dbInst_create $spare_block $spare_low_master ${name}_tie_low]
  set high [odb::dbInst_create $spare_block $spare_high_master ${name}_tie_high]
  set offset 0
  foreach inst [list $enable $low $high] {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
  }

  set low_net [odb::dbNet_create $spare_block ${name}_low]
  [$low findITerm L_LO] connect $low_net
  [$enable findITerm D] connect $low_net
  set high_net [odb::dbNet_create $spare_block ${name}_high]
  [$high findITerm L_HI] connect $high_net
  [$enable findITerm RESET_B] connect $high_net
  set enable_net [odb::dbNet_create $spare_block ${name}_enable_q]
  [$enable findITerm Q] connect $enable_net
  [$enable findITerm SCD] connect $enable_net
  [$enable findITerm SCE] connect $spare_scan_enable
  [$enable findITerm CLK] connect [spare_domain_net $port]
  [$gate findITerm GATE] connect $enable_net
  [$gate findITerm SCE] connect $spare_scan_mode
  [$gate findITerm CLK] connect [spare_domain_net $port]
  set branch [odb::dbNet_create $spare_block ${name}_clock]
  $branch setSigType CLOCK
  [$gate findITerm GCLK] connect $branch
  foreach flop $flops {
    [$flop findITerm CLK] connect $branch
  }
  lappend spare_gates [$low getName] [$high getName]
  puts [format "SPARE branch %s: %d flops" $name [llength $flops]]
}

# Repair and resizing leave the gates and ties alone. The flops and the branch
# gates stay free, because the tree builder must reconnect their clock pins.
set_dont_touch [get_cells $spare_gates]
set spare_cells [expr {$spare_index * [llength $spare_layout]}]
puts [format "SPARE %d clusters of %d cells (%s), %d cells, %.2f %% of the %d instances so far; cover radius %.1f um" \
  $spare_index [llength $spare_layout] [join [lmap kind [lsort [array names spare_kind_count]] {string cat $kind " " $spare_kind_count($kind)}] ", "] \
  $spare_cells [expr {100.0 * $spare_cells / [llength [$spare_block getInsts]]}] [llength [$spare_block getInsts]] $spare_cover]
puts "SPARE flops by clock: [join [lmap port [lsort [array names spare_domain_count]] {string cat $port " " $spare_domain_count($port)}] ", "]"
