set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# The kit's flops and their scan twins differ in pin count, which swapMaster refuses,
# so each flop is rebuilt under its own name with its nets moved across.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  # The twin stays in its flop's fence. Release 1.2's top was built with its fenced flops
  # set free here, and is rebuilt as released.
  if {$region ne "NULL" && [info exists scan_swap_keeps_fences]} {
    $region addInst $twin
  }
  incr swapped
}

# plain flops left over would break full scan
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    fail "flop [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan swap: $swapped flops"

# Clock gates that synthesis inferred come with their test enable tied low. Each is moved
# to the shift enable, through one buffer that stands in for the tree that the stitch
# builds after placement, and both are held from the placer's repairs until then. A tie
# cell left without loads goes.
set scan_en_net [[$block findBTerm scan_en] getNet]
set gate_net NULL
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tied 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tielo* [[[$other getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  if {$gate_net eq "NULL"} {
    set gate_net [odb::dbNet_create $block scan_gate_enable]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_gate_enable_buffer]
    [$buffer findITerm A] connect $scan_en_net
    [$buffer findITerm X] connect $gate_net
  }
  $test_enable disconnect
  $test_enable connect $gate_net
  lappend tie_nets [$net getName]
}
foreach name [lsort -unique $tie_nets] {
  set net [$block findNet $name]
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach other [$net getITerms] {
      odb::dbInst_destroy [$other getInst]
    }
    odb::dbNet_destroy $net
  }
}
if {$gate_net ne "NULL"} {
  $gate_net setDoNotTouch 1
  [$block findInst scan_gate_enable_buffer] setDoNotTouch 1
  puts "scan swap: [llength [$gate_net getITerms]] pins on the clock gates' test enable"
}
