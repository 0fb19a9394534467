source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# via resistance
# The technology LEF gives the cut layers no resistance, so every via would extract as a short. They take the
# platform's via values of setRC.tcl, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# parasitics
# The platform has one model, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).dated

# The writer stamps the time into the header. It is blanked, so that the same layout always gives the same file.
set source [open $::env(EXTRACT_SPEF).dated]
set target [open $::env(EXTRACT_SPEF) w]
while {[gets $source line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $target {*DATE ""}
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $::env(EXTRACT_SPEF).dated
