# Fails the placed layout on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
# Usage: openroad -no_init -exit scripts/place_check.tcl, with DEF (the placed layout)
# and SDC (the constraints of one mode) in the environment.
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# DESIGN
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $masters {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the constraints is counted; one that finds nothing fails.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# check_setup returns 1 when it finds nothing: no unconstrained endpoint, no register
# without a clock, no loop and no port without its delay.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay -no_output_delay]} {
  fail "check_setup reports the items above"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {master count} {RM_IHPSG13_2P_512x32_c2_bm_bist 8 RM_IHPSG13_2P_256x32_c2_bm_bist 4} {
  set found [llength [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]]
  if {$found != $count} {
    fail "$found macros of $master, $count expected"
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, 12 expected"
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies != 0} {
  fail "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net is not in one piece: $message"
  }
}

# MACRO SUPPLY PINS
# Every Metal4 shape of a macro's VDD!, VDDARRAY! and VSS! must lie on its rail
# and be met by at least one via of that rail's grid, since the shapes of one
# pin are joined only inside the macro.
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set via_bin 20000
array set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
      if {$bottom ne $metal4} {
        continue
      }
      for {set bin [expr {[$box xMin] / $via_bin}]} {$bin <= [$box xMax] / $via_bin} {incr bin} {
        lappend vias($net_name,$bin) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set supply_shapes 0
set bare_shapes 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      fail "macro supply pin $pin is not on $net_name"
      continue
    }
    set met 0
    set shapes 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $metal4} {
        continue
      }
      incr shapes
      set found 0
      set key $net_name,[expr {([$rect xMin] + [$rect xMax]) / 2 / $via_bin}]
      if {[info exists vias($key)]} {
        foreach box $vias($key) {
          lassign $box x0 y0 x1 y1
          if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set found 1
            break
          }
        }
      }
      incr met $found
    }
    incr supply_shapes $shapes
    if {$shapes == 0 || $met < $shapes} {
      incr bare_shapes [expr {$shapes - $met}]
      fail "macro supply pin $pin: [expr {$shapes - $met}] of $shapes Metal4 shapes without a via of $net_name"
    }
  }
}
puts "macro supply pins: $supply_shapes Metal4 shapes on [llength $macros] macros, $bare_shapes without a via"

if {$failures != 0} {
  puts "PLACE CHECK FAILED: $failures"
  exit 1
}
puts "PLACE CHECK PASSED"
