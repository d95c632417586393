# Doline-JD power grid

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Upright SRAMs
# A macro turned on its side has horizontal Metal4 supply pins, which the
# TopMetal1 straps cross directly. Its shortest VDD! pins run 38.8 um in from
# the pin edge, so the strap offset puts a VDD strap 20 um inside that edge.
set strap_pitch 75.6
set strap_offset 13.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set upright {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend upright [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] in {R270 MYR90}} {
      set inner [expr {[$box xMin] / double($dbu) + 20.0}]
    } else {
      set inner [expr {[$box xMax] / double($dbu) - 24.0}]
    }
    set strap_offset [expr {fmod($inner - $core_x0, $strap_pitch)}]
  }
}
if {[llength $upright] > 1} {
  error "pdn: the TopMetal1 straps can serve only one upright SRAM, found $upright"
}
puts [format "pdn: upright SRAMs {%s}, TopMetal1 strap offset %.2f um" $upright $strap_offset]

# Core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the modem.
# Metal5 straps stay over the SRAMs, since Metal5 straps across the rows left
# rails unconnected to TopMetal1 (PDN-0179).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the upright Metal4 supply pins. The shortest VDD! pins
# are 38.8 um long, so a 30 um pitch lands a strap on each of them.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_NAMES) -orient {R0 MX MY R180} -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Grid of the SRAM on its side
if {[llength $upright] > 0} {
  define_pdn_grid -name side_grid -macro -cells $::env(SRAM_NAMES) -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -halo $macro_halo -grid_over_boundary
  add_pdn_connect -grid side_grid -layers {Metal4 TopMetal1}
}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
