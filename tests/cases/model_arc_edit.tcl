# Copies the block's timing models from one folder to another and adds 20 ps to
# every value of ro_tready's hold arc in the slow one.
# Usage: tclsh tests/cases/model_arc_edit.tcl VIEWS_FOLDER OUT_FOLDER
lassign $argv source_dir target_dir
file mkdir $target_dir
file copy -force $source_dir/magelang_scr_fast.lib $target_dir/magelang_scr_fast.lib

set handle [open $source_dir/magelang_scr_slow.lib]
set lines [split [read $handle] "\n"]
close $handle
set state outside
set edited 0
set result {}
foreach line $lines {
  switch $state {
    outside {
      if {[string match {*pin("ro_tready")*} $line]} {
        set state pin
      }
    }
    pin {
      if {[string match {*timing_type : hold_rising;*} $line]} {
        set state arc
      }
    }
    arc {
      if {[string match {*timing()*} $line] || [regexp {^    \}} $line]} {
        set state done
      } elseif {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {$value + 0.020}] }] ,]
        set line $head$numbers$tail
        incr edited
      }
    }
  }
  lappend result $line
}
if {!$edited} {
  error "no hold arc of ro_tready found"
}
set handle [open $target_dir/magelang_scr_slow.lib w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "edited $edited rows of ro_tready's hold arc"
