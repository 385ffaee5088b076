set layout $::env(LAYOUT)
set output $::env(OUTPUT)
if {![file isfile $layout]} {
  puts "extract_parasitics: FAIL, cannot read $layout"
  exit 1
}

# a DEF comes with the list of LEF files that the flow wrote beside it
if {[file extension $layout] eq ".def"} {
  set lefs [file rootname $layout].lefs
  if {![file isfile $lefs]} {
    puts "extract_parasitics: FAIL, cannot read $lefs"
    exit 1
  }
  set handle [open $lefs]
  foreach file [split [string trim [read $handle]] \n] {
    read_lef $file
  }
  close $handle
  read_def $layout
} else {
  read_db $layout
}

# The kit's extraction rules hold one nominal corner, so these parasitics serve the slow
# and the fast sessions alike.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
file mkdir [file dirname $output]
write_spef $output
