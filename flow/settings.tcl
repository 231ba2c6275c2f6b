# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  set tag [expr {$vt eq "R" ? "RVT" : $vt eq "L" ? "LVT" : "SLVT"}]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_${date}.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set write_buffer_master fakeregfile_128x64
set return_buffer_master fakeregfile_64x64
set macro_lefs {}
set macro_libs {}
foreach master [list $write_buffer_master $return_buffer_master] {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}

# design
# The release builds in build/; a speed grade builds in a folder of its own (FLOW_BUILD), with its own
# settings read after these (FLOW_GRADE_SETTINGS).
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set design penpont_dmc
set netlist $build_dir/synth/penpont_dmc.v
set constraints_dir constraints
set func_sdc $constraints_dir/func.sdc

# floorplan
set die_area {0 0 151.848 116.910}
set core_area {2.160 2.160 149.688 114.750}
set write_buffer_centre 0.60
set write_buffer_channel 15.12
set macro_back_gap 0.1
set return_buffer_channel 15.12
set macro_pin_keepout 2.16
set macro_halo 0.54
set tap_distance 25
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set north_split 0.60
set south_centre_gap 4.32
set pins_north_west {sch_*}
set pins_north_east {ahb_* hclk hresetn err_*}
set pins_south_west {dfi0_*}
set pins_south_east {dfi1_*}
set pins_south_centre {clk rst_n}
set pins_west {tck trst_n tms tdi tdo scan_en scan_in* scan_out*}
set pins_def [expr {[info exists ::env(FLOW_PINS_DEF)] ? $::env(FLOW_PINS_DEF) : ""}]

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.300}
set hot_m5_band 24.0
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 1.076 3.24 1.0}
set macro_m5_strap {0.12 0.36 0.96 0.42}
set macro_m6_strap {0.288 0.48 1.536 0.2}
set m8_strap {2.0 6.0}
set m9_strap {2.0 6.0}
set upper_spacing 1.0
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_size 20.0

# scan
set scan_clocks {clk hclk}
set scan_chains {clk 15 hclk 1}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_register first
set sync_second_register second
set scan_band 5.4

# place
set place_density 0.62
set setup_margin 0.0
set slvt_share_limit 0.25

# a speed grade's own settings
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}

# A release may replace the platform's wire values with its own, fitted to the sign-off's extraction.
proc fitted_wire_values {} {
  if {![info exists ::fitted_layers]} {
    return
  }
  foreach {layer resistance capacitance} $::fitted_layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {cut resistance} $::fitted_vias {
    set_layer_rc -via $cut -resistance $resistance
  }
  set_wire_rc -signal -resistance [lindex $::fitted_signal 0] -capacitance [lindex $::fitted_signal 1]
}

# The flow repairs against the func constraints unless a release aims at a shorter period.
if {![info exists repair_sdc]} {
  set repair_sdc $func_sdc
}
