source [file join [file dirname [file normalize [info script]]] .. .. .. constraints ring_conc.shift.sdc]

# Every clock gate is held closed, with its enable and test pins at 0, so that the timer stops
# the clock there and the registers behind the gates have none.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]
