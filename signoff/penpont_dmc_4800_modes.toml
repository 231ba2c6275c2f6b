# the DDR5-4800 grade's period-bound part: the modes' constraints at 0.833 ns, and the scan ends' budgets, a fifth
# of the grade's core period (the SDC sets a fifth of each scan end's own clock)
[[mode]]
name = "func"
sdc = ["constraints/ddr5_4800/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddr5_4800/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ddr5_4800/mbist.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1666]
output_ns = [0.0, 0.1666]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.1666]
output_ns = [0.0, 0.1666]
