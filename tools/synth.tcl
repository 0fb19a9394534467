set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# libraries
set_thread_count $::env(THREADS)
set libs {}
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs

# cells
# DFFHQx4 has no scan twin and the falling-edge flops are not wanted, so every register maps to DFFHQN and
# swaps to SDFH after the floorplan. Scan and tiny cells are left to the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* ICGx*DC_* *HB*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L
set_layout_estimate -figures "leak_price $::env(SLVT_PRICE)"

# design
# Registers keep the names and polarity of the RTL, so the equivalence checks can pair them, and cells keep
# the path of their unit while logic is still optimized across the units.
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Without -provable the proof of the netlist against the RTL ran for over half an hour without a verdict. With
# it the proof takes a minute.
synthesize -provable -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/modules.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

# cells by unit
set counts {}
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+\w+_ASAP7_75t_S?L \\?(\S+)\s+\($} $line -> name]} {
    if {![regexp {^([^.]+)\.} $name -> unit]} {
      set unit top
    }
    dict incr counts $unit
  }
}
close $netlist
set report [open $out/units.rpt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report
