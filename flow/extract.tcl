# Extraction of a routed layout in the open extractor, from the DEF that the router writes
# (EXTRACT_DEF), into EXTRACT_SPEF.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's values,
# which its wire estimates give in kilohms.
set handle [open $platform_dir/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]]
close $handle
if {![llength $cuts]} {
  error "extract: no cut resistance in $platform_dir/setRC.tcl"
}
foreach {line cut resistance} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
