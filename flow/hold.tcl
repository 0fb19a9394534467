# hold repair
# Shift paths count too, so scan_en is left free. The delay cells give more delay for their area than buffers,
# and are allowed for hold repair alone.
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_en]
}
