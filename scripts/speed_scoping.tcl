set script [file normalize [info script]]
set repo_dir [file dirname [file dirname $script]]
set design magelang_scr
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $::env(SCOPING_DIR)
set def_file $::env(DEF)
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set sdc_file $repo_dir/constraints/func.sdc
if {[info exists ::env(SCOPING_SDC)]} {
  set sdc_file [file normalize $::env(SCOPING_SDC)]
}

# GRADES
# Periods of clk_hist, clk_ro and clk_ahb in ns. The first grade is the one signed
# off, so that its sessions can be held against the sign-off figures of the same
# layout. The next grade up takes clk_ro to 100 MHz, because 24-shot frames at
# 133 MHz outrun the readout at 90 MHz. Release 3.0's grade is for reference.
set grades {
  125 {8.0 11.111 20.0}
  133 {7.5 10.0 20.0}
  120 {8.333 11.111 20.0}
}
if {[info exists ::env(SCOPING_GRADES)]} {
  set grades [dict filter $grades script {grade periods} {expr {$grade in $::env(SCOPING_GRADES)}}]
}
set corners {slow fast}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

if {![info exists ::env(SCOPING_CORNER)]} {
  file mkdir $out_dir
  set failed 0
  set summary [open $out_dir/summary.txt w]
  puts $summary "layout [file normalize $def_file] [lindex [exec sha256sum $def_file] 0]"
  puts $summary "sdc $sdc_file [lindex [exec sha256sum $sdc_file] 0]"
  if {$spef_dir eq ""} {
    puts $summary "parasitics estimated from placement, clocks ideal"
  } else {
    puts $summary "parasitics $spef_dir"
  }
  puts $summary "commit [exec git -C $repo_dir rev-parse --short HEAD]"

  # One session for each grade and corner, since the timer mixes corners that are
  # loaded together. The slow session comes first and hands its macro leads to the
  # fast one, which times their hold and skew.
  foreach {grade periods} $grades {
    set leads {}
    foreach corner $corners {
      set log $out_dir/$grade.$corner.log
      set results $out_dir/$grade.$corner.txt
      file delete $results
      set status [catch {exec env SCOPING_GRADE=$grade SCOPING_CORNER=$corner SCOPING_LEADS=$leads \
        [info nameofexecutable] -no_init -exit $script > $log 2>@1}]
      set lines {}
      if {[file exists $results]} {
        set handle [open $results]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
      }
      foreach line $lines {
        switch [lindex $line 0] {
          fail {
            puts "SCOPING $grade $corner: [join [lrange $line 1 end]]"
            set failed 1
          }
          clock {
            lassign $line - clock setup hold
            puts [format "SCOPING %s %-4s %-8s setup %8s  hold %8s" $grade $corner $clock $setup $hold]
          }
          failing {
            lassign $line - clock count total
            puts [format "SCOPING %s %-4s %-8s %d failing setup endpoints, %s ns in sum" $grade $corner $clock $count $total]
          }
          class {
            lassign $line - name check slack
            puts [format "SCOPING %s %-4s %-16s %-5s %8s" $grade $corner $name $check $slack]
          }
          lead {
            lassign $line - class lead
            puts [format "SCOPING %s %-4s %s macros need at most %s ns more lead" $grade $corner $class $lead]
          }
          hist_lead {
            lassign $line - name - now - needed
            puts [format "SCOPING %s %-4s %s lead %s ns, %s ns for zero read slack" $grade $corner $name $now $needed]
          }
          skew {
            lassign $line - case - - - skew
            set case [dict get {today today macro "macros earlier by their shortfall" \
              capture "capture registers later by it" registers "registers alone"} $case]
            puts [format "SCOPING %s %-4s clk_hist skew %s ns (%s)" $grade $corner $skew $case]
          }
          note {
            puts "SCOPING $grade $corner: [join [lrange $line 1 end]]"
          }
          macro_lead {
            if {$corner eq "slow"} {
              lappend leads [lindex $line 1] [lindex $line 2]
            }
          }
        }
        if {[lindex $line 0] ne "done"} {
          puts $summary "$grade $corner $line"
        }
      }
      if {$status || [lindex $lines end] ne "done"} {
        puts "SCOPING $grade $corner: session failed, see $log"
        set failed 1
      }
    }
  }
  close $summary
  puts [expr {$failed ? "SPEED SCOPING FAILED" : "SPEED SCOPING DONE"}]
  exit $failed
}

# ONE GRADE AND CORNER
set grade $::env(SCOPING_GRADE)
set corner $::env(SCOPING_CORNER)
set leads [dict create {*}$::env(SCOPING_LEADS)]
lassign [dict get $grades $grade] hist_period ro_period ahb_period
set results [open $out_dir/$grade.$corner.txt w]
set paths [open $out_dir/$grade.$corner.paths.rpt w]
proc record {args} {
  puts $::results $args
  flush $::results
}
set failures 0
proc fail {args} {
  incr ::failures
  record fail {*}$args
}

set_thread_count 4
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
  read_liberty $sram_dir/lib/${macro}_$macro_lib.lib
}
read_def $def_file

# The constraints take their periods from these variables, and their derates and
# uncertainties as locked. A placed layout comes without SPEF and without a tree,
# so its wires are estimated and its clocks stay ideal.
set ::clock_tree_built [expr {$spef_dir ne ""}]
if {$::clock_tree_built} {
  read_spef $spef_dir/$design.$corner.spef
  read_sdc $sdc_file
} else {
  source $platform_dir/setRC.tcl
  read_sdc $sdc_file
  estimate_parasitics -placement
  record note placed layout, wires estimated, clocks ideal
}
foreach {clock period} [list clk_hist $hist_period clk_ro $ro_period clk_ahb $ahb_period] {
  set applied [get_property [get_clocks $clock] period]
  if {abs($applied - $period) > 0.0005} {
    fail period $clock $applied ns, not $period ns
  }
  record period $clock $applied
}
if {$failures} {
  exit 1
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
sta::set_report_path_fields 1 0 0 0 0 0 0 0

# Worst path of a query as a dict of slack (s), start and end pins and the report,
# or "" when nothing is timed. A path end is stale after the next search, so
# everything is taken from it at once.
proc worst_path {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  with_output_to_variable text [list sta::report_path_end $worst]
  dict create slack [$worst slack] start [get_full_name [[[$worst path] start_path] pin]] \
    end [get_full_name [$worst pin]] text $text
}

proc keep_report {title path} {
  puts $::paths "==== $title"
  puts $::paths [dict get $path text]
}

# PER CLOCK
# Worst slack of each check whose capture clock this is, output ports counted in
# setup and hold. Crossing bounds (set_max_delay between clocks) are kept apart.
foreach clock {clk_hist clk_ro clk_ahb} {
  set worst [dict create]
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
      set check [string map {" " _} [regsub {^output } [$end check_role] ""]]
      if {[$end is_path_delay]} {
        set check crossing
      }
      if {![dict exists $worst $check] || [$end slack] < [dict get $worst $check]} {
        dict set worst $check [$end slack]
      }
    }
  }
  if {![dict exists $worst setup] || ![dict exists $worst hold]} {
    fail no setup or hold path into $clock
    continue
  }
  set line [list clock $clock [ns [dict get $worst setup]] [ns [dict get $worst hold]]]
  dict for {check slack} $worst {
    if {$check ni {setup hold}} {
      lappend line $check [ns $slack]
    }
  }
  record {*}$line

  # Failing setup endpoints and their sum, also by unit (the first two levels of
  # the endpoint's name, indices folded)
  set count 0
  set total 0.0
  set units [dict create]
  foreach end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    incr count
    set total [expr {$total + [$end slack]}]
    set unit [regsub -all {\[[0-9]+\]} [join [lrange [split [lindex [split [get_full_name [$end pin]] /] 0] .] 0 1] .] {[*]}]
    dict incr units $unit
    if {![dict exists $units $unit,worst] || [$end slack] < [dict get $units $unit,worst]} {
      dict set units $unit,worst [$end slack]
    }
  }
  record failing $clock $count [ns $total]
  dict for {unit number} $units {
    if {![string match *,worst $unit]} {
      record failing_unit $clock $unit $number [ns [dict get $units $unit,worst]]
    }
  }
}

# CLASSES
# Each logical HIST memory is two macros (u_lo and u_hi), each behind its own gate.
set hist_macros [get_cells -quiet {u_hist_path.g_rmw*.u_rmw.u_sram.u_*.u_macro}]
set prof_macros [get_cells -quiet {u_tracker.g_lane*.u_lane.u_sram.u_macro}]
set macro_classes [dict create hist $hist_macros prof $prof_macros]
set macro_gates [dict create \
  hist [get_cells -quiet {u_hist_path.g_rmw*.u_rmw.u_sram.u_*.u_icg.u_cell}] \
  prof [get_cells -quiet {u_tracker.g_lane*.u_lane.u_sram.u_icg.u_cell}]]
foreach {class count} {hist 8 prof 4} {
  if {[llength [dict get $macro_classes $class]] != $count || [llength [dict get $macro_gates $class]] != $count} {
    fail $class macros or their clock gates are not $count each
  }
}

set unit_registers {hist_path {} tracker {}}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match RM_* [get_property $cell ref_name]] || [string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
    continue
  }
  if {[string match u_hist_path.* $name]} {
    dict lappend unit_registers hist_path $cell
  } elseif {[string match u_tracker.* $name]} {
    dict lappend unit_registers tracker $cell
  }
}
set unit_starts [concat [dict get $unit_registers hist_path] [dict get $unit_registers tracker]]

set classes [list \
  hist_read     [list -from $hist_macros] \
  prof_read     [list -from $prof_macros] \
  ingress       [list -from [get_ports fe_*]] \
  readout_out   [list -to [get_ports -filter {direction == output} ro_*]] \
  readout_ready [list -from [get_ports ro_tready]] \
  column_logic  [list -from $unit_starts -to [dict get $unit_registers hist_path]] \
  tracker_logic [list -from $unit_starts -to [dict get $unit_registers tracker]]]

# Macro inputs by group: address, data (with bit masks) and enables. BIST and delay
# pins are tied off.
set pin_groups {address {^[AB]_ADDR} data {^[AB]_(DIN|BM)} enable {^[AB]_[MWR]EN$}}
dict for {class cells} $macro_classes {
  set group_pins {}
  foreach pin [get_pins -of_objects $cells -filter {direction == input}] {
    set name [get_property $pin lib_pin_name]
    dict for {group pattern} $pin_groups {
      if {[regexp $pattern $name]} {
        dict lappend group_pins $group $pin
      }
    }
  }
  dict for {group pattern} $pin_groups {
    if {![dict exists $group_pins $group]} {
      fail no $group pins on the $class macros
      continue
    }
    lappend classes ${class}_$group [list -to [dict get $group_pins $group]]
  }
  lappend classes ${class}_gate [list -to [get_pins -of_objects [dict get $macro_gates $class] -filter {direction == input && lib_pin_name != CLK}]]
}

foreach {class query} $classes {
  foreach {delay check} {max setup min hold} {
    set path [worst_path $delay {*}$query]
    if {$path eq ""} {
      fail no $check path in class $class
      continue
    }
    record class $class $check [ns [dict get $path slack]] [dict get $path start] [dict get $path end]
    keep_report "$class $check" $path
  }
}

# MACRO READ SPLIT
# The worst read path of each macro class, taken apart from its report: launch
# latency at the macro, clock-to-output, wire and cells to the capture pin, capture
# latency, uncertainty, reconvergence credit and setup. The parts must add up to the
# slack within 2 ps.
proc split_read {class path} {
  set text [dict get $path text]
  set section launch
  set parts [dict create]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      lappend pins [list $section $delay $time $pin $cell]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict set parts ${section}_edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
      dict set parts ${section}_network $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} $line -> delay time what]} {
      dict set parts $what $delay
      if {$section eq "capture" && $what eq "clock uncertainty"} {
        set section required
      }
    } elseif {$section eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set parts arrival $time
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set parts slack $slack
    }
  }

  # With ideal clocks the capture pin follows the uncertainty, and the network
  # delay line stands for the capture latency.
  set macro_clock ""
  set output ""
  set capture_clock ""
  if {[dict exists $parts capture_network]} {
    set capture_clock [dict get $parts capture_network]
  }
  foreach item $pins {
    lassign $item section delay time pin cell
    if {$section eq "launch" && [string match RM_* $cell] && [regexp {/[AB]_CLK$} $pin]} {
      set macro_clock $time
    } elseif {$section eq "launch" && [string match RM_* $cell] && [regexp {/[AB]_DOUT} $pin]} {
      set output [list $delay $time]
    } elseif {$section eq "capture"} {
      set capture_clock $time
    }
  }
  foreach key {launch_edge capture_edge arrival slack {clock uncertainty} {library setup time}} {
    if {![dict exists $parts $key]} {
      fail $class split: no $key in the report
      return
    }
  }
  if {$macro_clock eq "" || $output eq "" || $capture_clock eq ""} {
    fail $class split: macro clock, macro output or capture clock not found in the report
    return
  }
  set crpr 0.0
  if {[dict exists $parts {clock reconvergence pessimism}]} {
    set crpr [dict get $parts {clock reconvergence pessimism}]
  }
  lassign $output clock_to_output output_time
  set macro_latency [expr {$macro_clock - [dict get $parts launch_edge]}]
  set capture_latency [expr {$capture_clock - [dict get $parts capture_edge]}]
  set wire [expr {[dict get $parts arrival] - $output_time}]
  set uncertainty [dict get $parts {clock uncertainty}]
  set setup [dict get $parts {library setup time}]
  set period [expr {[dict get $parts capture_edge] - [dict get $parts launch_edge]}]
  set sum [expr {$period + $capture_latency + $uncertainty + $crpr + $setup \
    - $macro_latency - $clock_to_output - $wire}]
  # The report gives each of the eight parts to 1 ps, so their sum can stray by
  # up to 4 ps from the slack.
  if {abs($sum - [dict get $parts slack]) > 0.0045} {
    fail $class split: parts give [format %.3f $sum] ns against a slack of [dict get $parts slack] ns
  }
  # Lead of the macro clock over the capture clock at which the read meets setup
  set needed_lead [expr {$capture_latency - $macro_latency - [dict get $parts slack]}]
  record split $class needed_lead [format %.3f $needed_lead] macro_latency [format %.3f $macro_latency] capture_latency [format %.3f $capture_latency] \
    clock_to_output $clock_to_output wire [format %.3f $wire] setup [expr {-$setup}] \
    uncertainty [expr {-$uncertainty}] crpr $crpr slack [dict get $parts slack] [dict get $path start] [dict get $path end]
}

dict for {class cells} $macro_classes {
  set path [worst_path max -from $cells]
  if {$path ne ""} {
    split_read $class $path
  }
}

# PER MACRO
# Clock arrival at each macro, and the worst setup and hold slack of its read, of
# each input group and of its clock gate's enable
set macro_slack [dict create]
set capture_registers [dict create]
set capture_cells [dict create]
dict for {class cells} $macro_classes {
  set gates [dict create]
  foreach gate [dict get $macro_gates $class] {
    dict set gates [get_full_name $gate] $gate
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    set gate_name [regsub {u_macro$} $name u_icg.u_cell]
    if {![dict exists $gates $gate_name]} {
      fail $name has no clock gate $gate_name
      continue
    }
    set queries [list read [list -from $cell] gate \
      [list -to [get_pins -of_objects [dict get $gates $gate_name] -filter {direction == input && lib_pin_name != CLK}]]]
    set group_pins [dict create]
    foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
      dict for {group pattern} $pin_groups {
        if {[regexp $pattern [get_property $pin lib_pin_name]]} {
          dict lappend group_pins $group $pin
        }
      }
    }
    dict for {group pins} $group_pins {
      lappend queries $group [list -to $pins]
    }

    # The registers that capture the read, and what they launch onward
    set captures {}
    foreach end [find_timing_paths -path_delay max -from $cell -group_path_count 100000 -endpoint_path_count 1] {
      set capture [get_cells -of_objects [$end pin]]
      if {![string match RM_* [get_property $capture ref_name]]} {
        dict set captures [get_full_name $capture] $capture
      }
    }
    if {![dict size $captures]} {
      fail no register captures the read of $name
      continue
    }
    dict set capture_registers $name [dict keys $captures]
    dict set capture_cells $name [dict values $captures]
    lappend queries onward [list -from [dict values $captures]]

    set clock_pin [get_pins -of_objects $cell -filter {lib_pin_name == A_CLK}]
    set line [list macro $class $name clock [format %.3f [get_property $clock_pin arrival_max_rise]]]
    foreach {group query} $queries {
      foreach {delay check} {max setup min hold} {
        set path [worst_path $delay {*}$query]
        if {$path eq ""} {
          fail no $check path in $group of $name
          continue
        }
        dict set macro_slack $name ${group}_$check [expr {[dict get $path slack] * 1e9}]
        lappend line ${group}_$check [ns [dict get $path slack]]
      }
    }
    record {*}$line [list captures [dict size $captures]]
  }
}

# LEAD
# At the slow corner each macro needs its read path's shortfall as lead over its
# capture registers. Two ways to get it are weighed. Moving the macro's clock earlier
# takes the lead from the setup of its inputs and its clock gate's enable and gives
# it to their hold. Moving the capture registers' clock later takes it from the setup
# of what they launch onward and gives it to that hold. The read hold loses it either
# way. The fast session applies the slow leads in full, an upper bound for a lead
# that is made of clock tree delay.
if {$corner eq "slow"} {
  dict for {name slacks} $macro_slack {
    if {[dict exists $slacks read_setup]} {
      dict set leads $name [expr {max(0.0, -[dict get $slacks read_setup])}]
    }
  }

  # Each HIST macro's lead as the clock check measures it (its earliest capture
  # register at the early derate less its clock at the late derate), and the lead
  # at which its worst read has zero slack. Ideal clocks give no lead.
  foreach cell [dict get $macro_classes hist] {
    set name [get_full_name $cell]
    if {![dict exists $capture_cells $name] || ![dict exists $macro_slack $name read_setup]} {
      fail no read slack or capture registers for the lead of $name
      continue
    }
    set capture_early ""
    foreach register [dict get $capture_cells $name] {
      set arrival [get_property [get_pins -of_objects $register -filter {direction == input && is_clock == 1}] arrival_min_rise]
      if {$arrival eq "" || [string match *INF $arrival]} {
        fail no clock arrival at [get_full_name $register]
        set capture_early ""
        break
      }
      if {$capture_early eq "" || $arrival < $capture_early} {
        set capture_early $arrival
      }
    }
    set macro_late [get_property [get_pins -of_objects $cell -filter {lib_pin_name == A_CLK}] arrival_max_rise]
    if {$capture_early eq "" || $macro_late eq "" || [string match *INF $macro_late]} {
      fail no lead for $name
      continue
    }
    set lead [expr {$::clock_tree_built ? $capture_early - $macro_late : 0.0}]
    record hist_lead $name now [format %.3f $lead] needed [format %.3f [expr {$lead - [dict get $macro_slack $name read_setup]}]]
  }
}
set moves {
  macro {read setup 1 read hold -1 address setup -1 address hold 1 data setup -1 data hold 1 enable setup -1
    enable hold 1 gate setup -1 gate hold 1}
  capture {read setup 1 read hold -1 onward setup -1 onward hold 1}
}
dict for {class cells} $macro_classes {
  set class_lead 0.0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $leads $name]} {
      set class_lead [expr {max($class_lead, [dict get $leads $name])}]
      record macro_lead $name [format %.3f [dict get $leads $name]]
    }
  }
  record lead $class [format %.3f $class_lead]
  dict for {move changes} $moves {
    foreach {group check sign} $changes {
      set before ""
      set after ""
      foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $macro_slack $name ${group}_$check]} {
          continue
        }
        set lead 0.0
        if {[dict exists $leads $name]} {
          set lead [dict get $leads $name]
        }
        set slack [dict get $macro_slack $name ${group}_$check]
        if {$before eq "" || $slack < $before} {
          set before $slack
        }
        set moved [expr {$slack + $sign * $lead}]
        if {$after eq "" || $moved < $after} {
          set after $moved
        }
      }
      if {$before ne ""} {
        record with_lead $class $move $group $check [format %.3f $before] [format %.3f $after]
      }
    }
  }
}

# HOLD CELLS AT MACRO INPUTS
# Delay cells and hold buffers in series ahead of each macro input, traced back
# through single-input buffers until another cell drives the net.
foreach {class cells} $macro_classes {
  set pins 0
  set delayed 0
  set delay_cells 0
  set hold_buffers 0
  set longest 0
  foreach pin [get_pins -of_objects $cells -filter {direction == input && lib_pin_name !~ *CLK && lib_pin_name !~ *BIST* && lib_pin_name !~ *DLY}] {
    incr pins
    set chain 0
    set load $pin
    while {1} {
      set net [get_nets -quiet -of_objects $load]
      if {$net eq ""} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter {direction == output}]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_dlygate* $master]} {
        incr delay_cells
      } elseif {[string match sg13g2_buf_* $master] && [string match hold* [get_full_name $cell]]} {
        incr hold_buffers
      } elseif {![string match sg13g2_buf_* $master]} {
        break
      }
      incr chain
      set load [get_pins -of_objects $cell -filter {direction == input}]
    }
    if {$chain > 0} {
      incr delayed
    }
    set longest [expr {max($longest, $chain)}]
  }
  record hold_cells $class pins $pins delayed $delayed delay_cells $delay_cells hold_buffers $hold_buffers longest $longest
}

# SKEW
# clk_hist sinks as the clock check counts them: register and macro clock pins,
# late arrival. Four spreads: today's, with each macro's clock moved earlier by its
# shortfall, with its capture registers' clock moved later instead, and over the
# registers alone. A macro whose read meets setup keeps its clock, so with the
# HIST macros short the second spread is the one at the lead they need.
if {!$::clock_tree_built} {
  record note no skew with ideal clocks
  close $paths
  record done
  close $results
  exit
}
set shifts [dict create macro {} capture {}]
dict for {name lead} $leads {
  dict set shifts macro $name [expr {-$lead}]
  if {[dict exists $capture_registers $name]} {
    foreach register [dict get $capture_registers $name] {
      dict set shifts capture $register $lead
    }
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_*lgcp_* $master] || [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    continue
  }
  if {"clk_hist" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match *INF $arrival]} {
    fail no arrival at clk_hist sink [get_full_name $pin]
    continue
  }
  lappend arrivals [list [get_full_name $cell] [string match RM_* $master] $arrival]
}
if {![llength $arrivals]} {
  fail no clk_hist sinks
}
foreach case {today macro capture registers} {
  set earliest ""
  set latest ""
  set count 0
  foreach item $arrivals {
    lassign $item name is_macro arrival
    if {$is_macro && $case eq "registers"} {
      continue
    }
    if {$case in {macro capture} && [dict exists $shifts $case $name]} {
      set arrival [expr {$arrival + [dict get $shifts $case $name]}]
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $name $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $name $arrival]
    }
  }
  if {$count} {
    record skew $case sinks $count skew [format %.3f [expr {[lindex $latest 1] - [lindex $earliest 1]}]] \
      latest [format %.3f [lindex $latest 1]] [lindex $latest 0] earliest [format %.3f [lindex $earliest 1]] [lindex $earliest 0]
  }
}

close $paths
record done
close $results
