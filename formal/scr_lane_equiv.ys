# RELEASED AND CURRENT LANE
# Each copy is read alone and renamed before the next, since both define scr_trk_prof_lane. A hierarchy
# check would keep only one top, so none is run.
read_slang --top scr_trk_prof_lane scr_lane_equiv_stubs.sv lane_old.sv
rename scr_trk_prof_lane lane_old
read_slang --top scr_trk_prof_lane scr_lane_equiv_stubs.sv lane_new.sv
rename scr_trk_prof_lane lane_new

# PREPARE
proc
opt_clean
async2sync

# PROVE
equiv_make lane_old lane_new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -ignore-unknown-cells
equiv_status -assert
