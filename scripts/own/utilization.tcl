# Utilization against the outline target

set target $::env(OWN_UTIL_TARGET)
set tolerance $::env(OWN_UTIL_TOLERANCE)
puts "utilization: $::env(OWN_DB), target $target% within $tolerance points"
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "utilization: the database has no core area"
  puts "utilization: FAIL"
  exit 1
}

# Sum macros and standard cells
# Fill, decap, tap and antenna cells are left out, because the definition
# counts the synthesized and scan-replaced netlist only.
set macro_area 0.0
set cell_area 0.0
set macros 0
set cells 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller] || [$master isCoreAutoPlaceable] == 0 \
      || [string match -nocase "*decap*" [$master getName]] || [string match -nocase "*fill*" [$master getName]] \
      || [string match -nocase "*antenna*" [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    incr skipped
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "utilization: core %.0f um2, %d macros %.0f um2, %d cells %.0f um2, %d fill, tap or decap cells left out" \
  $core_area $macros $macro_area $cells $cell_area $skipped]
if {$cells == 0} {
  puts "utilization: no standard cells in the database"
  puts "utilization: FAIL"
  exit 1
}

# Take the area recorded at scan replacement, which is the definition
# Later databases also hold tree and repair buffers, so their own cell sum is
# only reported beside it.
set free [expr {$core_area - $macro_area}]
puts [format "utilization: placed cells fill %.2f%% of the free core area" [expr {100.0 * $cell_area / $free}]]
set recorded [odb::dbDoubleProperty_find $block netlist_cell_area_um2]
if {$recorded ne "NULL"} {
  set cell_area [$recorded getValue]
  puts [format "utilization: scan-replaced netlist area recorded by the flow %.0f um2" $cell_area]
} else {
  puts "utilization: no recorded netlist area, so every placed standard cell counts"
}

# Judge the figure
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization: %.2f%% of %.0f um2 free core area" $utilization $free]
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: %.2f%% is outside %s%% +- %s" $utilization $target $tolerance]
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
