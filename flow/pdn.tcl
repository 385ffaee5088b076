set stage pdn
set stage_input floorplan
source [file join [file dirname [info script]] open.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$pin_layer eq "TopMetal2"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4.0}]
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# The stock grid does not reach the SRAMs, whose supplies are upright Metal4 pins,
# so Metal5 straps run across each SRAM and up to the TopMetal1 straps above it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The top's record SRAMs are turned, so their Metal4 supply pins run east to west and
# TopMetal1 straps cross them. The straps are dense enough to land on both the
# periphery supply and the array supply, which cover different depths of the SRAM.
if {$top eq "vbc_hub"} {
  define_pdn_grid -name record -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid record -layer TopMetal1 -width $record_strap_width -pitch $record_strap_pitch -offset [expr {$record_strap_pitch / 4.0}]
  add_pdn_connect -grid record -layers {Metal4 TopMetal1}
  add_pdn_connect -grid record -layers {TopMetal1 TopMetal2}
}

# partitions bring their supplies out on TopMetal1 and are joined from TopMetal2
if {[llength $partitions] > 0} {
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen
check_supplies
save_stage
