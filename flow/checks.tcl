proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# A get_* in the constraints that matches nothing is only a warning in the timer,
# so the constraints are read into a log that is searched for those warnings.
proc read_constraints {file} {
  set log $::build_dir/[file rootname [file tail $file]].read.log
  log_begin $log
  read_sdc $file
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  set misses [regexp -all -inline -line {^.*(STA-036[0-9]|STA-047[01]|not found|does nothing).*$} $text]
  if {[llength $misses] > 0} {
    puts [join $misses \n]
    fail "a constraint in $file matches nothing"
  }
}

proc check_constraints {} {
  set report $::build_dir/$::stage.setup.rpt
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $report
  if {[file size $report] > 0} {
    puts [exec head -40 $report]
    fail "unconstrained endpoints or unclocked registers, see $report"
  }
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_instances]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::build_dir/$::stage.$net.grid.rpt} message]} {
      fail "supply $net is not connected: $message"
    }
  }
}

proc save_stage {} {
  write_db $::build_dir/$::stage.odb
  write_def $::build_dir/$::stage.def
  set handle [open $::build_dir/$::stage.lefs w]
  puts $handle [join [lef_files] \n]
  close $handle
}
