set "::so::activity(u_ro_fifo.write_bin\[0\]\$_DFFE_PP0P_.CLK)" {2.06011e+08 0.49999}
set "::so::activity(u_ro_fifo.write_bin\[0\]\$_DFFE_PP0P_.D)" {6.23295e+07 0.446368}
set "::so::activity(u_ro_fifo.write_bin\[0\]\$_DFFE_PP0P_.Q)" {6.23295e+07 0.446368}
set "::so::activity(u_ro_fifo.write_bin\[0\]\$_DFFE_PP0P_.Q)" {6.23295e+07}
