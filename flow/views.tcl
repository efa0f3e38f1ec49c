source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR $results_dir/views]
set views_script [file normalize [info script]]
set modes [dict create func [setting FUNC_SDC $sdc_file] shift [setting SHIFT_SDC $shift_sdc_file]]
file mkdir $views_dir $results_dir/logs

proc view_session {name args} {
  exec env {*}$args VIEWS_DIR=$::views_dir [info nameofexecutable] -exit -no_splash \
    -log $::results_dir/logs/views_$name.log $::views_script > /dev/null 2>@ stderr
}

# The router's own timer settings, which the make include names, so that the
# views are timed as sign-off times them
proc source_timer_settings {} {
  if {[setting VIEWS_TIMER ""] ne ""} {
    source $::env(VIEWS_TIMER)
  }
}

switch [setting VIEW_STEP layout] {
  layout {
    # PHYSICAL VIEWS
    read_db $results_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v

    # PARASITICS
    # The database keeps setRC.tcl's estimate figures on its layers, with cuts at a
    # tenth of their resistance. The extraction takes the technology LEF's
    # resistances instead, as the ECO stage does. The rules file holds one model,
    # so both corners get the same parasitics.
    set tech [ord::get_db_tech]
    set stream [open $tech_lef]
    set layer NULL
    while {[gets $stream line] >= 0} {
      if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
      } elseif {[regexp {^END\s} $line]} {
        set layer NULL
      } elseif {$layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
      }
    }
    close $stream
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
      write_spef $views_dir/$design.$corner.spef
    }

    # Each mode's constraints, then each corner's timing view, in a session of its own
    foreach mode [dict keys $modes] {
      view_session $mode VIEW_STEP=constraints VIEW_MODE=$mode
    }
    foreach corner $corners {
      view_session $corner VIEW_STEP=model VIEW_CORNER=$corner CORNERS=$corner
    }
  }

  constraints {
    # HAND-OFF CONSTRAINTS OF ONE MODE
    # The mode's constraints are read on the final layout with both corners loaded,
    # so that each port delay names the register nearest the mean clock arrival at
    # both. write_sdc then gives every delay with its reference pin, and nothing in
    # the written file sources another.
    set mode $::env(VIEW_MODE)
    read_db $results_dir/final.odb
    foreach corner $corners {
      read_spef -corner $corner $views_dir/$design.$corner.spef
    }
    source_timer_settings
    set ::clock_tree_built 1
    read_sdc [dict get $modes $mode]
    set_propagated_clock [all_clocks]
    foreach scene [sta::scenes] {
      puts [format "VIEWS %-5s %-4s setup %+.3f ns  hold %+.3f ns" $mode [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    set written $results_dir/views_$mode.sdc
    write_sdc -no_timestamp -digits 6 $written

    # The writer names the slow library in every driving cell, which a session of
    # the fast corner lacks. The library is left out, so each corner takes its own.
    set handle [open $written]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set handle [open $views_dir/$design.$mode.sdc w]
    puts -nonewline $handle $text
    close $handle
  }

  model {
    # TIMING VIEW OF ONE CORNER
    # The model is written from the functional hand-off constraints without their
    # driving cells, which some model writers count into every arc. The router's
    # model comes out the same with them or without.
    set corner $::env(VIEW_CORNER)
    read_db $results_dir/final.odb
    read_spef $views_dir/$design.$corner.spef
    set handle [open $views_dir/$design.func.sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set model_sdc $results_dir/views_model_$corner.sdc
    set handle [open $model_sdc w]
    foreach line $lines {
      if {![string match set_driving_cell* $line]} {
        puts $handle $line
      }
    }
    close $handle
    source_timer_settings
    read_sdc $model_sdc
    write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  }
}
