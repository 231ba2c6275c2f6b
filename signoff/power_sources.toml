# written by flow/pdn.tcl from the bump lattice; signoff/power_sources.toml is its committed copy
[power]
# VDD bump at 50.919 27.000 um, 2 straps
# VDD bump at 100.919 77.000 um, 2 straps
sources.VDD = [["M9", 48.419, 19.000], ["M9", 48.419, 23.000], ["M9", 48.419, 27.000], ["M9", 48.419, 31.000], ["M9", 48.419, 35.000], ["M9", 58.419, 19.000], ["M9", 58.419, 23.000], ["M9", 58.419, 27.000], ["M9", 58.419, 31.000], ["M9", 58.419, 35.000], ["M9", 98.419, 69.000], ["M9", 98.419, 73.000], ["M9", 98.419, 77.000], ["M9", 98.419, 81.000], ["M9", 98.419, 85.000], ["M9", 108.419, 69.000], ["M9", 108.419, 73.000], ["M9", 108.419, 77.000], ["M9", 108.419, 81.000], ["M9", 108.419, 85.000]]
# VSS bump at 50.919 77.000 um, 2 straps
# VSS bump at 100.919 27.000 um, 2 straps
sources.VSS = [["M9", 43.419, 69.000], ["M9", 43.419, 73.000], ["M9", 43.419, 77.000], ["M9", 43.419, 81.000], ["M9", 43.419, 85.000], ["M9", 53.419, 69.000], ["M9", 53.419, 73.000], ["M9", 53.419, 77.000], ["M9", 53.419, 81.000], ["M9", 53.419, 85.000], ["M9", 93.419, 19.000], ["M9", 93.419, 23.000], ["M9", 93.419, 27.000], ["M9", 93.419, 31.000], ["M9", 93.419, 35.000], ["M9", 103.419, 19.000], ["M9", 103.419, 23.000], ["M9", 103.419, 27.000], ["M9", 103.419, 31.000], ["M9", 103.419, 35.000]]
