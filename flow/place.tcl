source flow/settings.tcl
set start_db $::build_dir/pdn/penpont_dmc.odb
source flow/setup.tcl
source flow/scan.tcl

with_output_to_variable sdc_messages {
  read_sdc $repair_sdc
}
puts -nonewline $sdc_messages

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# first placement, for the chain order
global_placement -density $place_density
if {[info exists spare_cells]} {
  source flow/spares.tcl
  write_db $::build_dir/place/spares.odb
}
scan_stitch

# placement with ports buffered and the chains in
buffer_ports -inputs -outputs
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  source flow/port_buffers.tcl
}
global_placement -timing_driven -incremental -density $place_density

# repair at placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $::build_dir/place/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $::build_dir/place/hold_paths.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

scan_table $::build_dir/place/scan_chains.txt
write_db $::build_dir/place/penpont_dmc.odb
write_def $::build_dir/place/penpont_dmc.def
write_verilog -remove_cells [list $tap_cell] $::build_dir/place/penpont_dmc.v

source flow/checks.tcl
