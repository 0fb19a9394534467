read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# The cell libraries follow the slow list of the settings. The SRAMs have one typical view, which serves every
# corner.
set corner_tags {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach lib $slow_libs {
    if {![string match *fakeram* $lib]} {
      set lib [string map [list _SS_ _${tag}_] $lib]
    }
    read_liberty -corner $corner $lib
  }
}
