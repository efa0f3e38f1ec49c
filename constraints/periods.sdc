# Functional periods of the grade, in ns, for both modes. A trial run may set a variable before the
# constraints are read.
if {![info exists hist_period]} { set hist_period 8.0 }
if {![info exists ro_period]} { set ro_period 11.111 }
if {![info exists ahb_period]} { set ahb_period 20.0 }
