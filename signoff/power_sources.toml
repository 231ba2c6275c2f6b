# written by flow/pdn.tcl from the bump lattice; signoff/power_sources.toml is its committed copy
[power]
# VDD bump at 25.919 10.000 um, 3 straps
# VDD bump at 75.919 60.000 um, 4 straps
# VDD bump at 125.919 10.000 um, 3 straps
sources.VDD = [["M9", 18.919, 5.000], ["M9", 18.919, 7.000], ["M9", 18.919, 9.000], ["M9", 18.919, 11.000], ["M9", 18.919, 13.000], ["M9", 18.919, 15.000], ["M9", 18.919, 17.000], ["M9", 18.919, 19.000], ["M9", 24.919, 5.000], ["M9", 24.919, 7.000], ["M9", 24.919, 9.000], ["M9", 24.919, 11.000], ["M9", 24.919, 13.000], ["M9", 24.919, 15.000], ["M9", 24.919, 17.000], ["M9", 24.919, 19.000], ["M9", 30.919, 5.000], ["M9", 30.919, 7.000], ["M9", 30.919, 9.000], ["M9", 30.919, 11.000], ["M9", 30.919, 13.000], ["M9", 30.919, 15.000], ["M9", 30.919, 17.000], ["M9", 30.919, 19.000], ["M9", 66.919, 51.000], ["M9", 66.919, 53.000], ["M9", 66.919, 55.000], ["M9", 66.919, 57.000], ["M9", 66.919, 59.000], ["M9", 66.919, 61.000], ["M9", 66.919, 63.000], ["M9", 66.919, 65.000], ["M9", 66.919, 67.000], ["M9", 66.919, 69.000], ["M9", 72.919, 51.000], ["M9", 72.919, 53.000], ["M9", 72.919, 55.000], ["M9", 72.919, 57.000], ["M9", 72.919, 59.000], ["M9", 72.919, 61.000], ["M9", 72.919, 63.000], ["M9", 72.919, 65.000], ["M9", 72.919, 67.000], ["M9", 72.919, 69.000], ["M9", 78.919, 51.000], ["M9", 78.919, 53.000], ["M9", 78.919, 55.000], ["M9", 78.919, 57.000], ["M9", 78.919, 59.000], ["M9", 78.919, 61.000], ["M9", 78.919, 63.000], ["M9", 78.919, 65.000], ["M9", 78.919, 67.000], ["M9", 78.919, 69.000], ["M9", 84.919, 51.000], ["M9", 84.919, 53.000], ["M9", 84.919, 55.000], ["M9", 84.919, 57.000], ["M9", 84.919, 59.000], ["M9", 84.919, 61.000], ["M9", 84.919, 63.000], ["M9", 84.919, 65.000], ["M9", 84.919, 67.000], ["M9", 84.919, 69.000], ["M9", 120.919, 5.000], ["M9", 120.919, 7.000], ["M9", 120.919, 9.000], ["M9", 120.919, 11.000], ["M9", 120.919, 13.000], ["M9", 120.919, 15.000], ["M9", 120.919, 17.000], ["M9", 120.919, 19.000], ["M9", 126.919, 5.000], ["M9", 126.919, 7.000], ["M9", 126.919, 9.000], ["M9", 126.919, 11.000], ["M9", 126.919, 13.000], ["M9", 126.919, 15.000], ["M9", 126.919, 17.000], ["M9", 126.919, 19.000], ["M9", 132.919, 5.000], ["M9", 132.919, 7.000], ["M9", 132.919, 9.000], ["M9", 132.919, 11.000], ["M9", 132.919, 13.000], ["M9", 132.919, 15.000], ["M9", 132.919, 17.000], ["M9", 132.919, 19.000]]
# VSS bump at 25.919 60.000 um, 4 straps
# VSS bump at 75.919 10.000 um, 3 straps
# VSS bump at 125.919 60.000 um, 3 straps
sources.VSS = [["M9", 15.919, 51.000], ["M9", 15.919, 53.000], ["M9", 15.919, 55.000], ["M9", 15.919, 57.000], ["M9", 15.919, 59.000], ["M9", 15.919, 61.000], ["M9", 15.919, 63.000], ["M9", 15.919, 65.000], ["M9", 15.919, 67.000], ["M9", 15.919, 69.000], ["M9", 21.919, 51.000], ["M9", 21.919, 53.000], ["M9", 21.919, 55.000], ["M9", 21.919, 57.000], ["M9", 21.919, 59.000], ["M9", 21.919, 61.000], ["M9", 21.919, 63.000], ["M9", 21.919, 65.000], ["M9", 21.919, 67.000], ["M9", 21.919, 69.000], ["M9", 27.919, 51.000], ["M9", 27.919, 53.000], ["M9", 27.919, 55.000], ["M9", 27.919, 57.000], ["M9", 27.919, 59.000], ["M9", 27.919, 61.000], ["M9", 27.919, 63.000], ["M9", 27.919, 65.000], ["M9", 27.919, 67.000], ["M9", 27.919, 69.000], ["M9", 33.919, 51.000], ["M9", 33.919, 53.000], ["M9", 33.919, 55.000], ["M9", 33.919, 57.000], ["M9", 33.919, 59.000], ["M9", 33.919, 61.000], ["M9", 33.919, 63.000], ["M9", 33.919, 65.000], ["M9", 33.919, 67.000], ["M9", 33.919, 69.000], ["M9", 69.919, 5.000], ["M9", 69.919, 7.000], ["M9", 69.919, 9.000], ["M9", 69.919, 11.000], ["M9", 69.919, 13.000], ["M9", 69.919, 15.000], ["M9", 69.919, 17.000], ["M9", 69.919, 19.000], ["M9", 75.919, 5.000], ["M9", 75.919, 7.000], ["M9", 75.919, 9.000], ["M9", 75.919, 11.000], ["M9", 75.919, 13.000], ["M9", 75.919, 15.000], ["M9", 75.919, 17.000], ["M9", 75.919, 19.000], ["M9", 81.919, 5.000], ["M9", 81.919, 7.000], ["M9", 81.919, 9.000], ["M9", 81.919, 11.000], ["M9", 81.919, 13.000], ["M9", 81.919, 15.000], ["M9", 81.919, 17.000], ["M9", 81.919, 19.000], ["M9", 117.919, 51.000], ["M9", 117.919, 53.000], ["M9", 117.919, 55.000], ["M9", 117.919, 57.000], ["M9", 117.919, 59.000], ["M9", 117.919, 61.000], ["M9", 117.919, 63.000], ["M9", 117.919, 65.000], ["M9", 117.919, 67.000], ["M9", 117.919, 69.000], ["M9", 123.919, 51.000], ["M9", 123.919, 53.000], ["M9", 123.919, 55.000], ["M9", 123.919, 57.000], ["M9", 123.919, 59.000], ["M9", 123.919, 61.000], ["M9", 123.919, 63.000], ["M9", 123.919, 65.000], ["M9", 123.919, 67.000], ["M9", 123.919, 69.000], ["M9", 129.919, 51.000], ["M9", 129.919, 53.000], ["M9", 129.919, 55.000], ["M9", 129.919, 57.000], ["M9", 129.919, 59.000], ["M9", 129.919, 61.000], ["M9", 129.919, 63.000], ["M9", 129.919, 65.000], ["M9", 129.919, 67.000], ["M9", 129.919, 69.000]]
