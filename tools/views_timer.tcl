# laypnr times the inputs of a gate that carry one signal as switching together,
# where sign-off's timer takes them one by one. The views are timed one by one as
# well: with the default, the timing model gave ro_tready 45.7 ps less hold slack
# than flat timing in OpenSTA at the slow corner, and 21.8 ps at the fast one.
set_joint_inputs 0
