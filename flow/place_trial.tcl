# Setup repair on the placed layout with ideal clocks, as the tree stage will
# repair, so that the trial reads what placement leaves for the tree to mend.
source [file join [file dirname [info script]] setup.tcl]
load_stage place
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
write_def $results_dir/place_trial.def
