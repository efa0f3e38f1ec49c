set script [file normalize [info script]]
set design magelang_scr
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views_dir $::env(VIEWS_DIR)
set tolerance 0.005

# SDC_CASE names one file to check in place of the views' modes.
if {![info exists ::env(CHECK_CORNER)]} {
  set checks {}
  if {[info exists ::env(SDC_CASE)]} {
    lappend checks case slow $::env(SDC_CASE)
  } else {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        lappend checks $mode $corner $views_dir/$design.$mode.sdc
      }
    }
  }

  # ROUTER'S FIGURES
  # The VIEWS lines of the views logs hold the router's own slack on the same layout,
  # which the plain session must match.
  set router {}
  if {[info exists ::env(ROUTER_LOGS)]} {
    foreach log $::env(ROUTER_LOGS) {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^VIEWS\s+(\S+)\s+(\S+)\s+setup\s+(\S+) ns\s+hold\s+(\S+) ns} $line -> mode corner setup hold]} {
          dict set router $mode,$corner [list $setup $hold]
        }
      }
      close $handle
    }
  }

  set failed 0
  foreach {mode corner sdc} $checks {
    set status [catch {exec env CHECK_CORNER=$corner CHECK_SDC=$sdc [info nameofexecutable] -no_init -exit $script 2>@1} output]
    set result ""
    set problems 0
    foreach line [split $output "\n"] {
      if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
        puts "$mode $corner: $line"
        incr problems
      } elseif {[regexp {^SLACK setup (\S+) hold (\S+)$} $line -> setup hold]} {
        set result [list $setup $hold]
      }
    }
    if {$status || $problems || $result eq ""} {
      puts [format "SDC %-5s %-4s FAIL (%d warnings or errors, exit %s%s)" $mode $corner $problems \
        [expr {$status ? "non-zero" : "0"}] [expr {$result eq "" ? ", no slack reported" : ""}]]
      set failed 1
      continue
    }
    lassign $result setup hold
    set line [format "SDC %-5s %-4s setup %+.3f ns  hold %+.3f ns" $mode $corner $setup $hold]
    if {[dict exists $router $mode,$corner]} {
      lassign [dict get $router $mode,$corner] router_setup router_hold
      set apart [expr {max(abs($setup - $router_setup), abs($hold - $router_hold))}]
      append line [format "  router %+.3f / %+.3f ns" $router_setup $router_hold]
      if {$apart > $tolerance} {
        append line [format "  FAIL, %.3f ns apart" $apart]
        set failed 1
      }
    } elseif {[info exists ::env(ROUTER_LOGS)]} {
      append line "  FAIL, no router figure"
      set failed 1
    }
    puts $line
  }
  puts [expr {$failed ? "SDC CHECK FAILED" : "SDC CHECK PASSED"}]
  exit $failed
}

# ONE MODE AND CORNER
set corner $::env(CHECK_CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$macro_lib.lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.$corner.spef
read_sdc $::env(CHECK_SDC)
puts [format "SLACK setup %.4f hold %.4f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
