source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/hold.tcl
source $::env(FLOW_DIR)/notch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/port_budgets.tcl
set started [clock seconds]

# Two rounds: the first repairs the routed database and gives spare slack back, the second repairs what the
# first left under the margins once its own cells are extracted.
set round $::env(ECO_ROUND)
lassign [dict get {1 {route eco eco} 2 {eco final eco2}} $round] input output stage
read_db $results/$input.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_options {}
set hold_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/eco.tcl]} {
  source $::env(FLOW_HOOKS)/eco.tcl
}
set reports $results/reports

# misses on extracted wires
# The parasitics come from flow/extract.tcl, which extracts as sign-off does. The router's own extraction read
# the clock trunks up to a tenth light and the SRAM clock pins up to 12 ps early, so it is not used here.
# The constraints follow the parasitics, since the port budgets refer to a register that is chosen by its clock
# arrival when they are read. Both corners are loaded for the repair, so each -max budget refers to the register
# that a session of the slow corner takes and each -min budget to that of the fast corner (flow/port_budgets.tcl).
foreach corner $corners {
  read_spef -corner $corner $results/$input.spef
}
budgets_per_corner slow fast
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $results/$input.spef
}
write_port_slacks $reports/${stage}_repair_ports.tsv $corners
note_summary $stage "port nets kept from repairs: [keep_port_nets]"
# The block keeps 20 ps of setup and 10 ps of hold at sign-off, since flat timing at the top reads hold inside
# it up to 6 ps worse. The cells that the round adds are judged on estimated wires, so hold is repaired to 12 ps.
set setup_margin 25
set hold_margin 12
set misses 0
unset_case_analysis [get_ports scan_en]
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set_case_analysis 0 [get_ports scan_en]
set limit_misses [regexp -all {\(VIOLATED\)} $limits]
foreach corner $corners {
  foreach clock {clk axi_clk} {
    lassign [slack_of $corner $clock max] setup_worst
    if {$setup_worst < $setup_margin} {
      incr misses
    }
  }
}

# Hold is read and repaired with scan_en free, so that the shift paths into the scan inputs count as well.
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
  foreach clock {clk axi_clk} {
    lassign [slack_of $corner $clock min] hold_worst
    if {$hold_worst < $hold_margin} {
      incr misses
    }
  }
}
set_case_analysis 0 [get_ports scan_en]

# repair round on the routed database
# The first round always runs, since it also gives spare slack back as smaller and slower cells. Fillers come
# out so repair cells find room. Nets whose cells moved or changed lose their wires at the end of
# the incremental global route, and the detailed router routes them again beside the standing wires.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set limit_margin 10
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports scan_en]
# Power recovery takes back all of its changes when setup ends under the margin, which it did on a layout that
# came in at +26 ps and lost 5 ps in the recovery's last step. The first round therefore repairs setup to 10 ps
# over the margin before recovery, as run 12 came in at +36 ps.
if {$round == 1} {
  repair_timing -setup -setup_margin [expr {$setup_margin + 10}]
  repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin {*}$hold_options
# Power recovery can size the driver of a long net down past the slew limit: on run 10 a BUFx12f into two SRAM
# pins became a BUFx2 at 335 ps against 320 at SS. The limits are therefore repaired once more after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set notch [block_notch]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/${stage}_drc.rpt {*}$route_options
restore_notch $notch
note_summary $stage "router markers [marker_count $reports/${stage}_drc.rpt]"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
note_summary $stage "corners and clocks under the margins: $misses, limit violations: $limit_misses"
write_db $results/$output.odb
write_def $results/$output.def

# The final timing follows in flow/eco_timing.tcl, on the extraction of final.def.
set bare [bare_ports]
note_summary $stage "ports without a buffer of their own: [llength $bare] [lrange $bare 0 9]"
note_summary $stage "cells [cell_count], area [format %.1f [cell_area]] um2, runtime [expr {[clock seconds] - $started}] s"
