source [file join [file dirname [info script]] vbc_hub.tcl]

# release 1.2: the released top with the partition's layout and views from its ECO
set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc_eco
