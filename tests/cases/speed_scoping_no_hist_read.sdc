# Bad input for make speed-scoping: the histogram macros' reads untimed, which
# must fail the run rather than leave their class out.
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_false_path -from [get_cells {u_hist_path.g_rmw*.u_rmw.u_sram.u_macro}]
