# Grid with one strap moved

# Move the first VDD strap on Metal5 across its length by 2 um, as a grid
# rebuilt from a changed strap offset would, so the grid comparison must fail.
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {$moved || [$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5" || [$sbox getWireShapeType] ne "STRIPE"} continue
    set layer [$sbox getTechLayer]
    set from "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
    set dx [expr {[$sbox getDX] < [$sbox getDY] ? $shift : 0}]
    set dy [expr {$dx ? 0 : $shift}]
    odb::dbSBox_create $swire $layer [expr {[$sbox xMin] + $dx}] [expr {[$sbox yMin] + $dy}] \
      [expr {[$sbox xMax] + $dx}] [expr {[$sbox yMax] + $dy}] [$sbox getWireShapeType] [$sbox getDirection]
    odb::dbSBox_destroy $sbox
    set moved 1
  }
}
if {!$moved} {
  error "grid_moved_strap: no VDD strap on Metal5 in $::env(OWN_DB)"
}
write_db $::env(OWN_CASE_DB)
puts "grid_moved_strap: VDD Metal5 strap at $from moved by $dx $dy database units"
