source [file join [file dirname [info script]] ring_conc_r2.tcl]

# The history SRAMs' clock-to-output leaves about 0.5 ns of the 7.5 ns period, while the
# lane stage after the capture registers has over 1.5 ns, so the capture registers take
# their clock one buffer later than the macros.
set late_capture_registers {u_writer.read_data*}
set late_capture_cell sg13g2_buf_2
