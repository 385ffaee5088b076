source [file join [file dirname [info script]] ring_conc_r2.tcl]
