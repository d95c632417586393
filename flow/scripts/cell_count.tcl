# Doline-JD synthesized cell count

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $::env(SRAM_NAMES) {
  read_liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design doline_jd

# Count logic cells apart from buffers, ties and macros
set logic_cells 0
set logic_area 0.0
set buffers 0
set flops 0
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells */$master] area]
  if {[string match "RM_IHPSG13_*" $master]} {
    incr macros
  } elseif {[string match "sg13g2_buf_*" $master]} {
    incr buffers
  } elseif {[string match "sg13g2_tie*" $master]} {
    continue
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match "sg13g2_*df*" $master]} {
      incr flops
    }
  }
}
puts [format "cell_count: %d logic cells (%d flops), %.0f um2, besides %d buffers and %d macros" $logic_cells $flops $logic_area $buffers $macros]
