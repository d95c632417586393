# Doline-JD scan flops

set build $::env(FLOW_BUILD)
read_db $build/2_floorplan.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl

# Replace every flop by its scan twin
# The swap runs before the power grid, because scan_replace fails on IHP once the grid exists.
set_dft_config -clock_mixing no_mix
scan_replace

# Drive every scan enable from the scan_en port
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "sg13g2_slgcp_*" [$master getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain_flops [$inst getName]
    continue
  }
  $enable connect $scan_enable
  incr scan_flops
}
puts "scan: $scan_flops scan flops on scan_en, [llength $plain_flops] flops without a scan input"
if {[llength $plain_flops] > 0} {
  error "scan: flops left without a scan input: [lrange $plain_flops 0 9]"
}

# Record the scan-replaced cell area, which sizes the outline
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block netlist_cell_area_um2 $cell_area
puts [format "scan: scan-replaced cell area %.0f um2" $cell_area]

# Report the 3:2 outline that would hold this netlist at the target utilization
source $::env(FLOW_SETTINGS)
set needed [expr {$cell_area / $target_utilization + $macro_area}]
set height [expr {(5 * $core_margin + sqrt(pow($core_margin, 2) + 6 * $needed)) / 3}]
puts [format "scan: %.0f%% utilization needs a core of %.0f um2, an outline of about %.0f x %.0f um" [expr {100 * $target_utilization}] $needed [expr {1.5 * $height}] $height]

write_db $build/3_scan.odb
