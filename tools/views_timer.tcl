# laypnr times the inputs of a gate that carry one signal as switching together,
# where sign-off's timer takes them one by one. The views are timed one by one as
# well: with the default, the timing model gave ro_tready 47 ps less hold slack
# than flat timing in OpenSTA, from an a221oi arc of 62 ps against 112 ps.
set_joint_inputs 0
