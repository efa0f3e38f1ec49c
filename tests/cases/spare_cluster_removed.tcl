# Copies a placed layout without one cluster of spare cells.
# Usage: openroad -no_init -exit tests/cases/spare_cluster_removed.tcl, with DEF
# (the placed layout), OUT (the copy) and CLUSTER (a prefix such as spare_20) in
# the environment.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match $::env(CLUSTER)_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no cell of $::env(CLUSTER)"
}
puts "removed $removed cells of $::env(CLUSTER)"
write_def $::env(OUT)
