source [file join [file dirname [file normalize [info script]]] .. .. .. constraints ring_conc.func.sdc]

# A clock-path limit far below what any tree on this process reaches, so that every
# clock tree pin is judged against the SDC's value and the check must fail.
set_max_transition -clock_path 0.03 [all_clocks]
