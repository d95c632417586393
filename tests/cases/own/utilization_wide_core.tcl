# Core a fifth wider than placed

# Widen the core to the east by a fifth, as an outline drawn for a smaller
# netlist would be, so the utilization falls well outside its target.
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $width / 5}] [$core yMax]]
write_db $::env(OWN_CASE_DB)
puts "utilization_wide_core: core widened from $width to [expr {$width + $width / 5}] database units"
