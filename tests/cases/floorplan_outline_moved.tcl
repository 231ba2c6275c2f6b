source flow/settings.tcl

# outline grown by one row of sites
set die_area {0 0 151.848 117.180}
set core_area {2.160 2.160 149.688 115.020}
