source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR $results_dir/views]
file mkdir $views_dir

if {![info exists ::env(VIEW_CORNER)]} {
  # PHYSICAL VIEWS
  read_db $results_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v

  # Each corner's timing view is written in a session of its own, because a
  # session with several corners gives the fast view the slow clock-to-output.
  foreach corner {slow fast} {
    exec env VIEW_CORNER=$corner CORNERS=$corner VIEWS_DIR=$views_dir \
      [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  }
} else {
  # TIMING VIEW OF ONE CORNER
  # The model is written from the constraints without their driving cells, which
  # would otherwise count the slow library's port driver into every arc.
  set corner $::env(VIEW_CORNER)
  read_db $results_dir/final.odb
  set handle [open [setting FUNC_SDC $sdc_file]]
  set constraints [split [read $handle] "\n"]
  close $handle
  set view_sdc $views_dir/$design.$corner.model.sdc
  set handle [open $view_sdc w]
  foreach line $constraints {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $handle $line
    }
  }
  close $handle
  set ::clock_tree_built 1
  read_sdc $view_sdc

  # The database keeps setRC.tcl's estimate figures on its layers, with cuts at a
  # tenth of their resistance. The extraction takes the technology LEF's
  # resistances instead, as the ECO stage does.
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
  write_spef $views_dir/$design.$corner.spef
  read_spef $views_dir/$design.$corner.spef
  write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
