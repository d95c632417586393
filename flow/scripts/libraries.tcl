# Doline-JD timing libraries

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Slow corner for setup, fast corner for hold
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name $::env(SRAM_NAMES) {
  read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
}
