set platform $::env(PLATFORM_DIR)
set design retry_decoder
set results $::env(FLOW_OUT)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
set slow_libs {}
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDFL* DHL* ICGx*DC_* *HB*_ASAP7*}

# outline, frozen with the RTL: the bounding box and the notch's inner corner, in um
set die_width 452.790
set die_height 301.860
set notch_left 271.674
set notch_bottom 150.930
# the utilization, proportions and growth that the frozen outline was made for, which the floorplan check holds
set utilization 0.46
set utilization_growth 0.12
set aspect 1.5
set notch_width 0.4
set notch_height 0.5
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# macros
set sample_master fakeram7_2048x39
set bank_master fakeram_256x128
set check_pattern {*check*}
set buffer_master fakeram7_64x256
set table_master fakeram7_64x28
set pin_channel 10.0
set row_gap 14.04
set input_strip 16.2
set stack_gap 1.08
set column_gap 1.08

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08

# pins
set pin_horizontal_layer M4
set pin_vertical_layer M5
set pin_margin 10.0
set pin_length 0.384
set pin_width 0.024

# power grid
set rail_width 0.018
set vertical_pitch 10.8
set vertical_width 1.6
set vertical_offset 2.7
set under_width 0.544
set under_offset 5.4
set horizontal_pitch 10.8
set horizontal_width 1.6
set upper_cut_pitch 0.114
set lower_cut_pitch 0.078
set small_master fakeram7_64x28

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_layers {M1 M2 M7 M8 M9}

# scan
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_L

# placement
set place_density 0.60
set place_seed 1
