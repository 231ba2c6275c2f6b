# DDR5-4800 speed grade: read after the release's settings, and changes only what the grade changes

# design
set constraints_dir constraints/ddr5_4800
set func_sdc $constraints_dir/func.sdc
