set layout $::env(LAYOUT)
set output $::env(OUTPUT)
set rules $::env(RULES)
foreach path [list $layout $rules] {
  if {![file isfile $path]} {
    puts "extract_parasitics: FAIL, cannot read $path"
    exit 1
  }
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

# cut resistances from the technology LEF
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
    puts "extract_parasitics: FAIL, cut layer [$layer getName] has no resistance"
    exit 1
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $output]
write_spef $output
puts "extract_parasitics: wrote $output"
