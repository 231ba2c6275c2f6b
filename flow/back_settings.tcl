# corners
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set extraction_rules $platform_dir/rcx_patterns.rules

# The platform gives M8 and M9 no resistance, and the drop estimate behind cell moves
# in repair stops without one. These are the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Setup is repaired at the slow corner and hold at both, so every stage after placement
# loads the two corners. The register files have one view, which serves both.
proc load_stage {database} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $database
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  fitted_wire_values
  set_dont_use $::dont_use_cells
}

# scan_en toggles during shift, but the functional constraints hold it at 0, and the
# timer gives a constant net no slew. It is left free here so that repair sees its
# buffer tree like any other net.
proc read_constraints {} {
  read_sdc $::repair_sdc
  unset_case_analysis [get_ports $::scan_enable]
}

# The extractor hands its result to the timer only through a SPEF file. A release may extract
# its routed layout with the open extractor instead (flow/extract.tcl), which the sign-off uses.
proc extract_wires {spef} {
  if {[info exists ::open_extraction] && $::open_extraction} {
    set def [file rootname $spef]_extract.def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(FLOW_OPEN_EXTRACTOR) flow/extract.tcl \
      > [file rootname $spef]_extract.log 2>@1
    file delete $def
  } else {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
  }
  read_spef $spef
}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 20
set clock_build_skew 40
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# repair after the tree
set tree_setup_margin 10
set tree_hold_margin 10

# routing
set route_setup_margin 5
set route_hold_margin 5

# ECO
set eco_setup_margin 0
set eco_hold_margin 2

# finish
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# a speed grade's own settings, read again so that they also change the ones above
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
