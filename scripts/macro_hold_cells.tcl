# Hold cells in front of each SRAM input pin: the delay cells and hold buffers
# that the pin's net reaches back through, by macro class and for each HIST
# macro, and the fast corner's hold at the HIST macro inputs, on the layout in DEF.
set script [file normalize [info script]]
set repo_dir [file dirname [file dirname $script]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set hist_master RM_IHPSG13_2P_512x32_c2_bm_bist
set prof_master RM_IHPSG13_2P_256x32_c2_bm_bist
set classes [list HIST $hist_master 8 PROF $prof_master 4]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $hist_master $prof_master] {
  read_lef $sram_dir/lef/$macro.lef
  read_liberty $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_dlygate* $master] || ([string match hold* [$inst getName]] && [string match sg13g2_buf_* $master])}]
}

# HOLD CELLS
# Tied inputs and the clock pins are left out.
set failed 0
foreach {class master expected} $classes {
  set macros 0
  set pins 0
  set pins_with 0
  set delays 0
  set buffers 0
  set longest 0
  set per_macro {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr macros
    set macro_pins 0
    set macro_pins_with 0
    set macro_cells 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      incr macro_pins
      set chain 0
      while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || ![hold_cell $driver]} {
          break
        }
        incr chain
        if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
          incr delays
        } else {
          incr buffers
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$chain > 0} {
        incr macro_pins_with
      }
      incr macro_cells $chain
      set longest [expr {max($longest, $chain)}]
    }
    incr pins $macro_pins
    incr pins_with $macro_pins_with
    lappend per_macro [list [string map {\\ {}} [$inst getName]] $macro_pins $macro_pins_with $macro_cells]
  }
  if {$macros != $expected || $pins == 0} {
    puts "HOLD CELLS $class: $macros macros, $pins driven input pins, expected $expected macros FAIL"
    set failed 1
    continue
  }
  puts "HOLD CELLS $class: $pins_with of $pins driven input pins behind hold cells, $delays delay cells and $buffers hold buffers, up to $longest in a chain"
  if {$class eq "HIST"} {
    foreach item [lsort -index 0 $per_macro] {
      lassign $item name macro_pins macro_pins_with macro_cells
      puts "HOLD CELLS HIST $name: $macro_pins_with of $macro_pins pins, $macro_cells cells"
    }
  }
}

# FAST CORNER HOLD AT THE HIST MACROS
# The func constraints on the layout's own extraction, or on placement estimates
# where it has no routing. Cells of a kept module carry a '/' in their flat names,
# which the parasitics reader takes for a hierarchy divider.
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] >= 0} {
    $inst rename [string map {/ .} [$inst getName]]
  }
}
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile spef_file macro_hold_cells.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set hist_macros [get_cells -quiet -filter "ref_name == $hist_master" *]
set hist_gates [get_cells -quiet u_hist_path.g_rmw*.u_rmw.u_sram.u_*.u_icg.u_cell]
if {[llength $hist_macros] != 8 || [llength $hist_gates] != 8} {
  puts "HOLD FAST HIST: [llength $hist_macros] macros and [llength $hist_gates] clock gates, expected 8 each FAIL"
  exit 1
}
set groups [dict create]
foreach pin [get_pins -of_objects $hist_macros -filter {direction == input}] {
  set name [get_property $pin lib_pin_name]
  foreach {group pattern} {address {^[AB]_ADDR} data {^[AB]_(DIN|BM)} enable {^[AB]_[MWR]EN$}} {
    if {[regexp $pattern $name]} {
      dict lappend groups $group $pin
    }
  }
}
dict set groups gate [get_pins -of_objects $hist_gates -filter {direction == input && lib_pin_name != CLK}]

proc worst_hold {args} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  list [$worst slack] [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]
}

foreach group {address data enable gate read} {
  if {$group eq "read"} {
    set path [worst_hold -from $hist_macros]
  } elseif {[dict exists $groups $group]} {
    set path [worst_hold -to [dict get $groups $group]]
  } else {
    set path ""
  }
  if {$path eq ""} {
    puts "HOLD FAST HIST $group: no hold path FAIL"
    set failed 1
    continue
  }
  lassign $path slack start end
  puts [format "HOLD FAST HIST %s: %+.3f ns, %s to %s (parasitics %s)" $group [expr {$slack * 1e9}] $start $end $parasitics]
}
exit $failed
