# Usage: openroad -no_init -exit scripts/eco_picture.tcl, with DEF, NETS (a file
# of net names, one a line), AREA ("x1 y1 x2 y2" in um) and PNG in the
# environment. The named nets are highlighted over the cells of the area; other
# wiring is left out so that they show.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

set stream [open $::env(NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set block [ord::get_db_block]
set count 0
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_picture: no net $name"
  }
  select -type Net -name $name -highlight 0
  incr count
}
if {$count == 0} {
  error "eco_picture: no nets named in $::env(NETS)"
}

set drawn [file rootname $::env(PNG)].full.png
save_image -area $::env(AREA) -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} $drawn
exec magick $drawn -resize 560x -colors 16 PNG8:$::env(PNG)
file delete $drawn
puts "ECO PICTURE $count nets, $::env(PNG)"
