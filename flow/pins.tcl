# Every signal pin takes its layer and box from the pin file, generated from the
# pins of releases 1.1 to 4.0 for this die with each pin's edge and order kept.
# Pin placement is never run: a second placement after the cells moved them.
set pin_block [ord::get_db_block]
set pin_tech [ord::get_db_tech]
set pin_file [setting PIN_FILE $flow_dir/pins_5_0.txt]
set pin_die [$pin_block getDieArea]
set pin_seen [dict create]

set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    units {
      if {[lindex $words 1] != [$pin_block getDbUnitsPerMicron]} {
        error "pins: $pin_file is in [lindex $words 1] units a micron, the design in [$pin_block getDbUnitsPerMicron]"
      }
    }
    die {
      set die_box [list [$pin_die xMin] [$pin_die yMin] [$pin_die xMax] [$pin_die yMax]]
      if {[lrange $words 1 end] != $die_box} {
        error "pins: $pin_file is for die [lrange $words 1 end], the design has $die_box"
      }
    }
    default {
      if {[llength $words] != 6} {
        error "pins: unread line in $pin_file: $line"
      }
      lassign $words name layer_name x0 y0 x1 y1
      set bterm [$pin_block findBTerm $name]
      set layer [$pin_tech findLayer $layer_name]
      if {$bterm eq "NULL" || $layer eq "NULL"} {
        error "pins: $pin_file names $name on $layer_name, which the design does not have"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus PLACED
      dict set pin_seen $name 1
    }
  }
}
close $handle

foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_seen [$bterm getName]]} {
    error "pins: port [$bterm getName] is not in $pin_file"
  }
}
puts "PINS [dict size $pin_seen] signal pins from $pin_file"
