# the release's period-bound part, shared by release 1.0.1 and its ECOs: the modes' constraints at 0.938 ns, and
# the scan ends' budgets, a fifth of the release's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1876]
output_ns = [0.0, 0.1876]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.1876]
output_ns = [0.0, 0.1876]
