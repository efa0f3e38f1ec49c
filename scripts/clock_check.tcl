# Clock skew and insertion delay of every domain at every corner and mode, and in
# func mode each HIST macro's clock lead and the reset margin of each interrupt
# event's gate. DEF names the layout.
set script [file normalize [info script]]
set repo_dir [file dirname [file dirname $script]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set max_skew 0.6
set skew_aim 0.55                   ;# clk_hist, a figure over it is listed
set max_insertion 2.7
set domains {clk_hist clk_ro clk_ahb}
set modes [dict create func $repo_dir/constraints/func.sdc shift $repo_dir/constraints/shift.sdc]
set hist_master RM_IHPSG13_2P_512x32_c2_bm_bist
set prof_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Each logical HIST memory is two macros split on the address's top bit, and both
# feed its 32 read capture registers through the read selection.
set hist_macros {}
foreach index {0 1 2 3} {
  foreach half {lo hi} {
    lappend hist_macros [list u_hist_path.g_rmw\[$index\] $half]
  }
}

# Macro clock pins (A_CLK and B_CLK) expected among each domain's sinks
set macro_pins_expected {
  clk_hist {HIST 16 PROF 8}
  clk_ro   {HIST 0 PROF 0}
  clk_ahb  {HIST 0 PROF 0}
}

# Interrupt events, their gates and the two flops of each
set events {
  FRAME_SENT     frame_sent     {u_frame_sent_sync.u_toggle_sync.q u_frame_sent_sync.dst_toggle_last}
  FRAME_EXTENDED frame_extended {u_frame_extended_sync.u_toggle_sync.q u_frame_extended_sync.dst_toggle_last}
  HIST_STOPPED   hist_stopped   {u_ahb_regs.u_hist_ack_sync.q u_ahb_regs.hist_ack_delay}
  RO_STOPPED     ro_stopped     {u_ahb_regs.u_ro_ack_sync.q u_ahb_regs.ro_ack_delay}
  SHOT_OVERRUN   shot_overrun   {u_shot_overrun_sync.u_toggle_sync.q u_shot_overrun_sync.dst_toggle_last}
}

if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach mode [dict keys $modes] {
    foreach corner {slow fast} {
      close [file tempfile session_log clock_check.log]
      set status [catch {exec env CLOCK_CORNER=$corner CLOCK_MODE=$mode [info nameofexecutable] -no_init -exit $script \
        > $session_log 2>@1}]
      set handle [open $session_log]
      set output [read $handle]
      close $handle
      file delete $session_log

      # Copied line by line: this shell repeats pieces of a long string written at once.
      foreach line [split [string trimright $output "\n"] "\n"] {
        puts $line
      }
      if {$status} {
        set failed 1
      }

      # Every session must print each of its lines, so that a session cut short or a
      # line that changed its form fails here as well.
      set expected [dict create CLOCK [llength $domains] LEAD 0 RESET 0]
      if {$mode eq "func"} {
        dict set expected LEAD [llength $hist_macros]
        dict set expected RESET [expr {[llength $events] / 3}]
      }
      set found [dict create CLOCK 0 LEAD 0 RESET 0]
      foreach line [split $output "\n"] {
        if {[regexp "^(CLOCK|LEAD|RESET) $mode $corner \\S+.*: .* (ok|not bounded)\$" $line -> kind]} {
          dict incr found $kind
        }
      }
      dict for {kind count} $expected {
        if {[dict get $found $kind] != $count} {
          puts "CHECK $mode $corner: [dict get $found $kind] $kind lines passed, expected $count FAIL"
          set failed 1
        }
      }
    }
  }
  if {$failed} {
    puts "CLOCK CHECK FAILED"
    exit 1
  }
  puts "CLOCK CHECK PASSED"
  exit 0
}

# ONE CORNER AND MODE
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro [list $hist_master $prof_master] {
  read_lef $sram_dir/lef/$macro.lef
  read_liberty $sram_dir/lib/${macro}_$macro_lib.lib
}
read_def $::env(DEF)

# Cells of a kept module carry a '/' in their flat names, which the parasitics
# reader takes for a hierarchy divider, so their nets would stay unannotated.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first / [$inst getName]] >= 0} {
    $inst rename [string map {/ .} [$inst getName]]
  }
}
set ::clock_tree_built 1
read_sdc [dict get $modes $mode]
source $platform_dir/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer sees the extraction only through a SPEF file.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile spef_file clock_check.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  estimate_parasitics -placement
}
report_parasitic_annotation

# Sinks are the clock pins of registers and SRAMs; clock gates are part of the
# tree. Arrivals are the late ones at this corner, from the clock's port.
set failed 0
foreach domain $domains {
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set count 0
  set macro_pins [dict create HIST 0 PROF 0 other 0]
  set untimed 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp_* $cell] || [string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      continue
    }
    set in_domain 0
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock name]
      if {$name eq $domain || [string match ${domain}_* $name]} {
        set in_domain 1
      }
    }
    if {!$in_domain} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
      incr untimed
      continue
    }
    incr count
    if {$cell eq $hist_master} {
      dict incr macro_pins HIST
    } elseif {$cell eq $prof_master} {
      dict incr macro_pins PROF
    } elseif {[string match RM_* $cell]} {
      dict incr macro_pins other
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "CLOCK $mode $corner $domain: no sinks"
    set failed 1
    continue
  }
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$skew > $max_skew || $latest > $max_insertion} {
    set verdict OVER
    set failed 1
  }
  set expected [dict merge [dict get $macro_pins_expected $domain] {other 0}]
  foreach class {HIST PROF other} {
    if {[dict get $macro_pins $class] != [dict get $expected $class]} {
      set verdict "FAIL (macro clock pins [join $macro_pins], expected [join $expected])"
      set failed 1
    }
  }
  if {$untimed > 0} {
    set verdict "FAIL ($untimed sinks without an arrival)"
    set failed 1
  }
  set total [tcl::mathop::+ {*}[dict values $macro_pins]]
  puts [format "CLOCK %s %s %s: %d sinks (%d macro clock pins: %d HIST, %d PROF), insertion %.3f ns (%s), skew %.3f ns (earliest %.3f at %s) %s" \
    $mode $corner $domain $count $total [dict get $macro_pins HIST] [dict get $macro_pins PROF] $latest $latest_pin $skew \
    $earliest $earliest_pin $verdict]
  if {$domain eq "clk_hist" && $skew > $skew_aim} {
    puts [format "AIM %s %s clk_hist: skew %.3f ns is above the aim of %.2f ns" $mode $corner $skew $skew_aim]
  }
}

# HIST MACRO LEAD
# Each HIST macro's clock must lead the 32 registers that capture its read data,
# measured as the read's setup check sees it but without the reconvergence
# credit: the earliest capture clock at the early derate less the macro clock at
# the late derate. Both macros of a memory lead the same 32 registers. The
# windows hold at the slow corner, and the fast corner's lead is reported only.
# A macro's clock is the earliest sink of clk_hist, so its lead adds to the skew
# as the latest sink less its bank's capture clock; each bank's top comes from
# that budget, bank 1's capture registers being the earlier.
set lead_windows {0 {0.00 0.20} 1 {0.00 0.17}}

proc lead_fail {text} {
  puts "LEAD $::mode $::corner $text FAIL"
  set ::failed 1
}

if {$mode eq "func"} {
  if {$corner eq "slow"} {
    puts [format "LEAD func slow: bank 0 from %.2f to %.2f ns, bank 1 from %.2f to %.2f ns" \
      {*}[dict get $lead_windows 0] {*}[dict get $lead_windows 1]]
  }

  set found {}
  foreach cell [get_cells -quiet -filter "ref_name == $hist_master" *] {
    lappend found [get_full_name $cell]
  }
  set names [lmap item $hist_macros {
    lassign $item prefix half
    string cat $prefix .u_rmw.u_sram.u_$half.u_macro
  }]
  if {[lsort $found] ne [lsort $names]} {
    lead_fail "[llength $found] $hist_master macros ([join [lsort $found] {, }]), expected [llength $names] as u_hist_path.g_rmw\[0\] to \[3\].u_rmw.u_sram.u_lo and u_hi.u_macro"
  }

  # Capture registers by memory and bit, each with its clock and data pins
  set word_bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend word_bits $bit
  }
  set captures [dict create]
  foreach cell [get_cells -quiet u_hist_path.g_rmw*.u_rmw.rd_data*] {
    if {![regexp {^(u_hist_path\.g_rmw\[[0-9]+\])\.u_rmw\.rd_data\[([0-9]+)\]} [get_full_name $cell] -> prefix bit]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter {direction == input && is_clock == 1}]
    set data_pin [get_pins -quiet -of_objects $cell -filter {lib_pin_name == D}]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
      continue
    }
    dict lappend captures $prefix $bit [list $cell $clock_pin $data_pin]
  }

  foreach item $hist_macros {
    lassign $item prefix half
    set name $prefix.u_rmw.u_sram.u_$half.u_macro
    set macro [get_cells -quiet $name]
    if {[llength $macro] != 1 || [get_property $macro ref_name] ne $hist_master} {
      lead_fail "$prefix $half: no $hist_master $name"
      continue
    }
    set macro_pin [get_pins -quiet -of_objects $macro -filter {lib_pin_name == A_CLK}]
    set registers [expr {[dict exists $captures $prefix] ? [dict get $captures $prefix] : {}}]
    if {[lsort -integer [dict keys $registers]] ne $word_bits || [llength $registers] != 64} {
      lead_fail "$prefix $half: [dict size $registers] capture registers rd_data\[*\], expected one each of bits 0 to 31"
      continue
    }

    set capture_early ""
    set broken 0
    foreach bit $word_bits {
      lassign [dict get $registers $bit] cell clock_pin data_pin
      set output [get_pins -quiet $name/A_DOUT\[$bit\]]
      if {[llength $output] != 1 || ![llength [find_timing_paths -path_delay max -through $output -to $data_pin]]} {
        lead_fail "$prefix $half: no timed path from $name/A_DOUT\[$bit\] to [get_full_name $data_pin]"
        set broken 1
        break
      }
      if {"clk_hist" ni [lmap clock [get_property $clock_pin clocks] {get_property $clock name}]} {
        lead_fail "$prefix $half: [get_full_name $clock_pin] is not clocked by clk_hist"
        set broken 1
        break
      }
      set arrival [get_property $clock_pin arrival_min_rise]
      if {$arrival eq "" || [string match *INF $arrival]} {
        lead_fail "$prefix $half: no early arrival at [get_full_name $clock_pin]"
        set broken 1
        break
      }
      if {$capture_early eq "" || $arrival < $capture_early} {
        set capture_early $arrival
      }
    }
    if {$broken} {
      continue
    }
    set macro_late ""
    if {[llength $macro_pin] == 1} {
      set macro_late [get_property $macro_pin arrival_max_rise]
    }
    if {$macro_late eq "" || [string match *INF $macro_late]} {
      lead_fail "$prefix $half: no late arrival at $name/A_CLK"
      continue
    }

    set lead [expr {$capture_early - $macro_late}]
    regexp {\[([0-3])\]$} $prefix -> memory
    lassign [dict get $lead_windows [expr {$memory / 2}]] min_lead max_lead
    set verdict "not bounded"
    if {$corner eq "slow"} {
      set verdict ok
      if {$lead < $min_lead} {
        set verdict FAIL
        set failed 1
      } elseif {$lead > $max_lead} {
        set verdict OVER
        set failed 1
      }
    }
    puts [format "LEAD %s %s %s %s: capture early %.3f ns, macro late %.3f ns, lead %.3f ns %s" \
      $mode $corner $prefix $half $capture_early $macro_late $lead $verdict]
  }
}

# EVENT GATES ON RESET
# Each interrupt event is the difference of two clk_ahb flops, and its AND at the
# IRQ_STATUS input takes the reset copy that clears them. As the reset asserts,
# the AND must close before either flop's output moves, so its reset input must
# sit on the flops' own leaf net and be the faster of the three from there.
# Both sides are timed from that leaf's driver, so the tree above it cancels and
# takes no derate twice: the flops at the early derate, the AND at the late one.
if {$mode ne "func"} {
  exit $failed
}

# The timer leaves the asynchronous clear arcs out unless told.
set sta_preset_clear_arcs_enabled 1
set block [ord::get_db_block]

proc reset_fail {text} {
  puts "RESET $::mode $::corner $text FAIL"
  set ::failed 1
}

# Instances of a master family whose names match
proc matching_cells {pattern family} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $family [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Delay from the driver of a pin's net through the pin and the cell to one of
# its outputs, on the worst path of the given kind: {delay driver} or {}.
proc leaf_delay {from from_edge to to_edge kind} {
  set ends [find_timing_paths -${from_edge}_through $from -${to_edge}_through $to -path_delay $kind -unconstrained]
  if {[llength $ends] == 0} {
    return {}
  }
  set previous {}
  set start {}
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq [get_full_name $from]} {
      set start $previous
    }
    if {[get_full_name $pin] eq [get_full_name $to] && $start ne {}} {
      return [list [expr {[get_property $point arrival] - [get_property $start arrival]}] [get_full_name [get_property $start pin]]]
    }
    set previous $point
  }
  return {}
}

foreach {event name flops} $events {
  set gates [matching_cells u_ahb_regs.u_${name}_gate\[./\]* sg13g2_and2_*]
  if {[llength $gates] != 1} {
    reset_fail "$event: [llength $gates] cells u_ahb_regs.u_${name}_gate.* of master sg13g2_and2_*, expected one"
    continue
  }
  set gate [lindex $gates 0]
  set gate_name [$gate getName]
  set gate_net [[$gate findITerm B] getNet]
  if {$gate_net eq "NULL"} {
    reset_fail "$event: $gate_name/B is on no net"
    continue
  }

  # Earliest output of either flop, from the leaf
  set flop_delay {}
  set flop_pin {}
  set broken 0
  foreach prefix $flops {
    set found [concat [matching_cells $prefix sg13g2_*] [matching_cells ${prefix}\$* sg13g2_*]]
    if {[llength $found] != 1 || [[lindex $found 0] findITerm RESET_B] eq "NULL"} {
      reset_fail "$event: [llength $found] flops $prefix with a RESET_B pin, expected one"
      set broken 1
      continue
    }
    set flop [lindex $found 0]
    set flop_net [[$flop findITerm RESET_B] getNet]
    if {$flop_net eq "NULL" || [$flop_net getName] ne [$gate_net getName]} {
      reset_fail "$event: [$flop getName]/RESET_B is on [expr {$flop_net eq "NULL" ? "no net" : [$flop_net getName]}], $gate_name/B on [$gate_net getName]"
      set broken 1
      continue
    }
    set reset_pin [get_pins [$flop getName]/RESET_B]
    set timed 0
    foreach {output edge} {Q fall Q_N rise} {
      set iterm [$flop findITerm $output]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set result [leaf_delay $reset_pin fall [get_pins [$flop getName]/$output] $edge min]
      if {$result eq {}} {
        continue
      }
      set timed 1
      if {$flop_delay eq {} || [lindex $result 0] < $flop_delay} {
        set flop_delay [lindex $result 0]
        set flop_pin [$flop getName]/$output
      }
    }
    if {!$timed} {
      reset_fail "$event: no timed path from [$flop getName]/RESET_B to its outputs"
      set broken 1
    }
  }
  if {$broken} {
    continue
  }

  set result [leaf_delay [get_pins $gate_name/B] fall [get_pins $gate_name/X] fall max]
  if {$result eq {}} {
    reset_fail "$event: no timed path from $gate_name/B to X"
    continue
  }
  lassign $result gate_delay driver
  set margin [expr {$flop_delay - $gate_delay}]
  set verdict ok
  if {$margin <= 0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "RESET %s %s %s: margin %.3f ns, flop %.3f ns to %s, gate %.3f ns to %s/X, leaf %s from %s %s" \
    $mode $corner $event $margin $flop_delay $flop_pin $gate_delay $gate_name [$gate_net getName] $driver $verdict]
}
exit $failed
