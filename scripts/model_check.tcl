set script [file normalize [info script]]
set repo_dir [file dirname [file dirname $script]]
set design magelang_scr
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views_dir $::env(VIEWS_DIR)
set model_dir [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : $views_dir}]
set stripes {stripe0 stripe1 stripe2 stripe3}
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set macro_libs {slow slow_1p08V_125C fast fast_1p32V_m55C}

# PERIODS
# The grade's periods are the defaults of the period variables that both modes read.
set periods {}
set handle [open $repo_dir/constraints/periods.sdc]
set constraints [read $handle]
close $handle
foreach {clock variable} {clk_hist hist_period clk_ro ro_period clk_ahb ahb_period} {
  if {![regexp "set $variable (\[0-9.\]+)" $constraints -> period]} {
    error "no default for $variable in constraints/periods.sdc"
  }
  dict set periods $clock $period
}

# PORT GROUPS
# The stop requests and the clk_hist and clk_ro resets go straight into
# synchronizers, bounded by set_max_delay to an inner pin. The model cannot hold
# an exception to an inner pin, so it times them as plain paths between
# asynchronous clocks, and only their paths to clk_ahb registers are compared.
set async_inputs {ctl_hist_stop_req ctl_ro_stop_req rst_hist_n rst_ro_n}
set groups {
  fe_in     input  {fe_*}
  ro_tready input  {ro_tready}
  ro_out    output {ro_*}
  ahb_in    input  {ahb_* ctl_* rst_*}
  ahb_out   output {ahb_* ctl_*}
  sync_in   input  {ctl_hist_stop_req ctl_ro_stop_req rst_hist_n rst_ro_n}
}

proc group_ports {group direction patterns prefix} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet -filter "direction == $direction" $prefix$pattern] {
      set name [string range [get_full_name $port] [string length $prefix] end]
      if {($group eq "sync_in") == ($name in $::async_inputs)} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports]} {
    error "group $group matches no port"
  }
  return $ports
}

# Worst slack for each capturing clock, on paths from or to the group's ports. An
# input's paths are sought clock by clock, since the worst path of a path group
# (recovery checks, for one) can hide another clock's.
proc report_groups {prefix} {
  foreach {group direction patterns} $::groups {
    set ports [group_ports $group $direction $patterns $prefix]
    foreach min_max {max min} {
      if {$direction eq "input"} {
        set searches [lmap clock [dict keys $::periods] { list -from $ports -to [get_clocks $clock] }]
      } else {
        set searches [list [list -to $ports]]
      }
      set slacks {}
      foreach search $searches {
        foreach path_end [find_timing_paths {*}$search -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_full_name [get_property $path_end endpoint_clock]]
          set slack [get_property $path_end slack]
          if {![dict exists $slacks $clock] || $slack < [dict get $slacks $clock]} {
            dict set slacks $clock $slack
          }
        }
      }
      dict for {clock slack} $slacks {
        puts "SLACK $group $clock $min_max $slack"
      }
    }
  }
}

proc read_block {corner sdc} {
  read_liberty $::platform_dir/lib/[dict get $::cell_libs $corner].lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::sram_dir/lib/${macro}_[dict get $::macro_libs $corner].lib
  }
  read_verilog $::views_dir/$::design.v
  link_design $::design
  read_spef $::views_dir/$::design.$corner.spef
  read_sdc $sdc
}

# A child session's output; a line of neither kind, a warning other than the
# timer's note on clocks without a common period, or an error fails the check.
proc session {args} {
  if {[catch {exec env {*}$args [info nameofexecutable] -no_init -exit $::script 2>@1} output]} {
    puts $output
    error "session $args failed"
  }
  set found {}
  foreach line [split $output "\n"] {
    if {[regexp {^(SLACK|REFERENCE) (.*)$} $line -> kind words]} {
      lappend found [list $kind {*}$words]
    } elseif {[regexp -nocase {^\s*(warning|error)} $line] && ![string match {Warning 1010:*} $line]} {
      puts $line
      error "session $args reported the line above"
    }
  }
  return $found
}

switch [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "compare"}] {
  flat {
    read_block $::env(CHECK_CORNER) $::env(CHECK_SDC)
    report_groups ""
  }

  reference {
    # The timing is brought up to date first: get_property of an arrival on a stale
    # graph crashes this version of the timer.
    read_block $::env(CHECK_CORNER) $::env(CHECK_SDC)
    sta::worst_slack_cmd max
    foreach pin $::env(REFERENCE_PINS) {
      set found [get_pins $pin]
      puts "REFERENCE $pin [get_property $found arrival_min_rise] [get_property $found arrival_max_rise]"
    }
  }

  model {
    set corner $::env(CHECK_CORNER)
    read_liberty $platform_dir/lib/[dict get $cell_libs $corner].lib
    read_liberty $model_dir/${design}_$corner.lib
    read_verilog $repo_dir/tests/cases/four_stripes.v
    link_design four_stripes
    read_sdc $::env(TOP_SDC)
    foreach stripe $stripes {
      report_groups ${stripe}_
    }
  }

  compare {
    set work_dir $::env(WORK_DIR)
    file mkdir $work_dir

    # HAND-OFF CONSTRAINTS
    # Continued lines are joined, so that each command stands on one line.
    set handle [open $views_dir/$design.func.sdc]
    set commands [split [regsub -all {\\\n\s*} [read $handle] " "] "\n"]
    close $handle
    set references {}
    foreach command $commands {
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} {
        lappend references $pin
      }
    }
    set references [lsort -unique $references]

    # Views written at other periods would be compared against the wrong grade.
    set failed 0
    dict for {clock period} $periods {
      set found {}
      foreach command $commands {
        if {[regexp "^create_clock -name $clock -period (\\S+) " $command -> value]} {
          lappend found $value
        }
      }
      if {[llength $found] != 1 || abs([lindex $found 0] - $period) > 0.0005} {
        puts "MODEL period $clock: hand-off SDC has [expr {[llength $found] ? [join $found {, }] : "none"}], constraints $period ns FAIL"
        set failed 1
      } else {
        puts "MODEL period $clock: $period ns ok"
      }
    }

    # The model is written without the clock ports' driving cells, so the flat block
    # and the reference pins' latencies are read from an ideal edge at the clock
    # pins as well. With the driving cells the flat block derated a clock port's
    # buffer early on one side of a check and late on the other, about 4 ps of
    # pessimism that the model cannot show.
    set ideal_sdc $work_dir/ideal_clock_pins.sdc
    set handle [open $ideal_sdc w]
    foreach command $commands {
      if {![regexp {^set_driving_cell .*\[get_ports \{clk_(hist|ro|ahb)\}\]$} $command]} {
        puts $handle $command
      }
    }
    close $handle

    foreach corner {slow fast} {
      # FLAT BLOCK
      set flat {}
      foreach record [session CHECK_STEP=flat CHECK_CORNER=$corner CHECK_SDC=$ideal_sdc] {
        lassign $record kind group clock min_max slack
        dict set flat $group,$clock,$min_max $slack
      }
      set latency {}
      foreach record [session CHECK_STEP=reference CHECK_CORNER=$corner CHECK_SDC=$ideal_sdc REFERENCE_PINS=$references] {
        lassign $record kind pin early late
        dict set latency $pin min $early
        dict set latency $pin max $late
      }

      # TOP CONSTRAINTS
      # Each port delay of the hand-off SDC counts from its reference pin. At the top
      # the clock reaches each placement's pin at 0, so the pin's latency at this
      # corner is added to an input delay and taken from an output delay. Inner
      # exceptions have no object in the model and are left out.
      set top_sdc $work_dir/four_stripes_$corner.sdc
      set handle [open $top_sdc w]
      foreach command $commands {
        if {$command eq "" || [string match #* $command] || [string match current_design* $command]} {
          continue
        }
        set verb [lindex [split $command] 0]
        if {$verb in {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_max_fanout}} {
          puts $handle $command
        } elseif {$verb in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
          continue
        } elseif {![regexp {^(.*)\[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
          error "no port to map in: $command"
        } elseif {$port in [dict keys $periods]} {
          if {$verb ne "set_driving_cell"} {
            error "unexpected constraint on a clock port: $command"
          }
        } elseif {$verb in {set_input_delay set_output_delay}} {
          if {![regexp {^\S+ (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] $} $head -> value options pin]} {
            error "port delay without a reference pin: $command"
          }
          set side [expr {[string match *-min* $options] ? "min" : "max"}]
          set shift [dict get $latency $pin $side]
          set value [expr {$verb eq "set_input_delay" ? $value + $shift : $value - $shift}]
          foreach stripe $stripes {
            puts $handle "$verb [format %.6f $value] $options\[get_ports \{${stripe}_$port\}\]"
          }
        } else {
          foreach stripe $stripes {
            puts $handle "$head\[get_ports \{${stripe}_$port\}\]"
          }
        }
      }
      close $handle

      # FOUR PLACEMENTS
      # Every placement must show the same checks; the worst of the four is compared.
      set model {}
      set counts {}
      foreach record [session CHECK_STEP=model CHECK_CORNER=$corner TOP_SDC=$top_sdc] {
        lassign $record kind group clock min_max slack
        set key $group,$clock,$min_max
        dict incr counts $key
        if {![dict exists $model $key] || $slack < [dict get $model $key]} {
          dict set model $key $slack
        }
      }

      # COMPARISON
      # A row fails over 1% of its clock's period or 5 ps, whichever is less.
      foreach key [lsort [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
        lassign [split $key ,] group clock min_max
        set check [expr {$min_max eq "max" ? "setup" : "hold"}]
        set limit [expr {min(0.01 * [dict get $periods $clock], 0.005)}]
        set flat_text none
        set model_text none
        if {[dict exists $flat $key]} {
          set flat_text [format %+.4f [dict get $flat $key]]
        }
        if {[dict exists $model $key]} {
          set model_text [format %+.4f [dict get $model $key]]
        }
        set difference "-"
        if {[dict exists $flat $key] && [dict exists $model $key]} {
          set difference [format %+.1f [expr {([dict get $model $key] - [dict get $flat $key]) * 1000}]]
        }
        if {$group eq "sync_in" && $clock ne "clk_ahb"} {
          set verdict "not compared"
        } elseif {$difference eq "-" || [dict get $counts $key] != [llength $stripes]} {
          set verdict FAIL
          set failed 1
        } elseif {abs($difference) > $limit * 1000} {
          set verdict OVER
          set failed 1
        } else {
          set verdict ok
        }
        puts [format "MODEL %-9s %-8s %-4s %-5s flat %9s  model %9s  difference %7s ps  %s" \
          $group $clock $corner $check $flat_text $model_text $difference $verdict]
      }
      dict for {pin sides} $latency {
        puts [format "MODEL reference %s %s: latency %.4f early, %.4f late" $corner $pin [dict get $sides min] [dict get $sides max]]
      }
    }
    puts [expr {$failed ? "MODEL CHECK FAILED" : "MODEL CHECK PASSED"}]
    exit $failed
  }
}
