set check_name handoff_check
source [file join [file dirname [file normalize [info script]]] session_common.tcl]

# hand-off constraints, then parasitics
read_sdc [need_file $::env(HANDOFF_SDC)]
if {[info commands at_mean_arrival] ne "" || [info exists ::clock_tree_built]} {
  fail "$::env(HANDOFF_SDC) reached for the sign-off command's procedures"
}
read_parasitics

check_annotation

# checks that sign-off counts with setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slack on each side, with the capture clock of its path
# Paths wholly inside one partition copy belong to the partition's own sign-off. The top's
# sign-off times each copy by its Liberty view and never sees them, so they are left out of
# the top's figure, which takes every path that crosses a partition pin or ends in the top.
set partitions [get_cells -quiet * -filter "ref_name == ring_conc"]
if {[llength $partitions] > 0} {
  set scopes [list [list -through [get_pins -of_objects $partitions]] \
    [list -to [concat [get_cells * -filter "ref_name != ring_conc"] [all_outputs]]]]
} else {
  set scopes [list {}]
}
set shortest [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]
# A path end is freed by the next search, so its fields are read at once.
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set found {}
  foreach scope $scopes {
    set ends [find_timing_paths -path_delay $side {*}$scope -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} continue
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {[llength $found] > 0 && $slack >= [lindex $found 0]} continue
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      set clock_name none
      set period $shortest
    } else {
      set clock_name [get_name $clock]
      set period [get_property $clock period]
    }
    set found [list $slack $clock_name $period [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $scope]
  }
  if {[llength $found] == 0} {
    fail "no $check path"
  }
  lassign $found slack clock_name period start finish scope
  if {$slack < $worst - 1e-4 || ([llength $partitions] == 0 && $slack > $worst + 1e-4)} {
    fail "worst $check path has slack $slack, against the worst slack $worst"
  }
  puts "handoff_check: $check [format %.6f $slack] [format %.6f $worst] $clock_name [format %.4f $period] $start $finish"
  report_checks -path_delay $side {*}$scope -format full_clock_expanded -digits 4 > $::env(REPORT).$check.rpt
}
puts "handoff_check: done"
