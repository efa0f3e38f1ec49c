# CLOCK GATES AND THEIR REGISTERS
# The tree builder gives each clock gate's net a tree of its own and fills a
# leaf only with sinks that lie within its largest span, so a gate whose
# registers are spread gets many part-filled leaves. Each gate's registers are
# split into groups of one leaf, each group is drawn together around its
# centre, and the gate goes to the centre of its sinks. Registers on paths with
# little slack stay where they are.
set cluster_block [ord::get_db_block]
set cluster_dbu [$cluster_block getDbUnitsPerMicron]
set cluster_size 8                     ;# sinks per leaf, the libraries' fanout limit
set cluster_radius 20.0                ;# um from a group's centre, within the leaf's span
set cluster_min_slack 1.0              ;# ns of setup slack that a moved register must have

proc cluster_is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc cluster_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc cluster_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Clock pins below a gate or port, through any buffers: those of registers
# and macros, and the gates one level down. Also counts the buffers and gives
# the sinks of each leaf (a buffer that drives registers or macros).
proc cluster_sinks {net} {
  set sinks {}
  set gates {}
  set buffers 0
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set direct 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cluster_is_buffer $inst]} {
        incr buffers
        lappend pending [output_net $inst]
      } elseif {[cluster_is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        }
      } else {
        lappend sinks $iterm
        incr direct
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne "" && [cluster_is_buffer [$driver getInst]] && $direct > 0} {
      lappend leaves $direct
    }
  }
  return [list $sinks $gates $buffers $leaves]
}

# Gates by domain, children ahead of their parents
proc cluster_gates {} {
  set ordered {}
  foreach port {clk_hist clk_ro clk_ahb} {
    set level [list [list [[$::cluster_block findBTerm $port] getNet] $port]]
    set found {}
    while {[llength $level] > 0} {
      set next {}
      foreach entry $level {
        lassign $entry net owner
        foreach gate [lindex [cluster_sinks $net] 1] {
          lappend found [list $gate $port]
          lappend next [list [output_net $gate] [$gate getName]]
        }
      }
      set level $next
    }
    set ordered [concat [lreverse $found] $ordered]
  }
  return $ordered
}

# Sinks, gates, buffers and leaves of every domain and gate
proc clock_cell_report {label} {
  set domains [dict create]
  foreach port {clk_hist clk_ro clk_ahb} {
    dict set domains $port [list [[$::cluster_block findBTerm $port] getNet] $port]
  }
  set rows {}
  foreach entry [cluster_gates] {
    lassign $entry gate port
    lappend rows [list [$gate getName] [output_net $gate] $port]
  }
  set totals [dict create]
  foreach row [concat [lmap port [dict keys $domains] {list $port {*}[dict get $domains $port]}] $rows] {
    lassign $row name net port
    lassign [cluster_sinks $net] sinks gates buffers leaves
    set fill [expr {[llength $leaves] > 0 ? double([tcl::mathop::+ {*}$leaves]) / [llength $leaves] : 0}]
    puts [format "CLOCK %s %-8s %-60s sinks %5d gates %3d buffers %4d leaves %4d fill %.2f" \
      $label $port $name [llength $sinks] [llength $gates] $buffers [llength $leaves] $fill]
    foreach {key value} [list sinks [llength $sinks] gates [llength $gates] buffers $buffers leaves [llength $leaves] \
                           leaf_sinks [expr {[llength $leaves] > 0 ? [tcl::mathop::+ {*}$leaves] : 0}]] {
      dict set totals $port $key [expr {[dict exists $totals $port $key] ? [dict get $totals $port $key] + $value : $value}]
    }
  }
  dict for {port figures} $totals {
    set fill [expr {[dict get $figures leaves] > 0 ? double([dict get $figures leaf_sinks]) / [dict get $figures leaves] : 0}]
    puts [format "CLOCK %s %s: %d sinks, %d gates, %d buffers, %d leaves, %.2f sinks a leaf" $label $port \
      [dict get $figures sinks] [dict get $figures gates] [dict get $figures buffers] [dict get $figures leaves] $fill]
  }
}

# Splits items {object x y} into groups of the cluster size along the longer
# side of their box, so that every group but one is full.
proc cluster_split {items} {
  set count [llength $items]
  if {$count <= $::cluster_size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $::cluster_size - 1) / $::cluster_size}]
  set first [expr {$::cluster_size * (($groups + 1) / 2)}]
  return [concat [cluster_split [lrange $sorted 0 [expr {$first - 1}]]] [cluster_split [lrange $sorted $first end]]]
}

proc cluster_slack {inst} {
  set worst 1e9
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

clock_cell_report before
estimate_parasitics -placement

set moved_registers 0
set kept_registers 0
set moved_gates 0
foreach entry [cluster_gates] {
  lassign $entry gate port
  if {[$gate getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [cluster_sinks [output_net $gate]] sinks gates
  set items {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [cluster_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend items [list $inst $x $y]
    }
  }
  foreach child $gates {
    lassign [cluster_center [$child findITerm CLK]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $sinks] + [llength $gates]}]
  if {$count == 0} {
    continue
  }

  # Registers with the slack to spare move onto a circle around their
  # group's centre; the legalizer then finds their sites.
  if {[llength $items] > 1} {
    foreach group [cluster_split $items] {
      set center_x [expr {double([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
      set center_y [expr {double([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group]}]
      foreach item $group {
        lassign $item inst x y
        set distance [expr {hypot($x - $center_x, $y - $center_y) / $cluster_dbu}]
        if {$distance <= $cluster_radius} {
          continue
        }
        if {[cluster_slack $inst] < $cluster_min_slack} {
          incr kept_registers
          continue
        }
        set share [expr {$cluster_radius / $distance}]
        set box [$inst getBBox]
        set new_x [expr {round($center_x + ($x - $center_x) * $share - [$box dx] / 2)}]
        set new_y [expr {round($center_y + ($y - $center_y) * $share - [$box dy] / 2)}]
        $inst setLocation $new_x $new_y
        incr moved_registers
      }
    }
  }

  set box [$gate getBBox]
  $gate setLocation [expr {round($sum_x / $count - [$box dx] / 2)}] [expr {round($sum_y / $count - [$box dy] / 2)}]
  incr moved_gates
}
puts "CLOCK GATES $moved_gates moved to their sinks' centres, $moved_registers registers drawn to their groups, $kept_registers kept for slack"
detailed_placement
