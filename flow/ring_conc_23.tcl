source [file join [file dirname [info script]] ring_conc_22.tcl]
