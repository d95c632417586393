# Doline-JD hand-off constraints

set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_db $build/final.odb

# Load one corner with its parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off picks at each corner from the extracted layout, so the
# constraints are written for each corner from the same data.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name.lib
foreach name $::env(SRAM_NAMES) {
  read_liberty $sram_dir/lib/${name}_$sram_corner_name.lib
}
read_spef $build/final_$corner.spef

# Read the mode and write it out resolved
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/doline_jd_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/views/doline_jd_${mode}_$corner.sdc
puts "views: $build/views/doline_jd_${mode}_$corner.sdc written"
