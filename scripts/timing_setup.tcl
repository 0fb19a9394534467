source $::env(FLOW_DIR)/settings.tcl

# libraries, both corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_*.lib]
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

read_def $::env(TIMING_DEF)
set block [ord::get_db_block]

# parasitics
# A placed layout gets estimates from its placement. A routed one is read from the SPEF of flow/extract.tcl,
# which extracts as sign-off does, since the router's own extraction read the SRAM clock pins up to 12 ps early.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
  }
  set parasitics "spef"
} elseif {$routed} {
  error "$::env(TIMING_DEF) is routed: give its extraction by flow/extract.tcl as TIMING_SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# constraints
# A clock port that feeds only a few cells drives a tree. The port budgets then count from the mean clock
# arrival, which the constraints take only when clock_tree_built is set before they are read.
set clock_tree_built 1
foreach port {clk axi_clk} {
  if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 64} {
    set clock_tree_built 0
  }
}
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/timing.tcl]} {
  source $::env(FLOW_HOOKS)/timing.tcl
}
