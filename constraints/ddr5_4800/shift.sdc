# DDR5-4800 speed grade: scan shift at 100 MHz on every clock port, as in the release.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck  -period 10000 [get_ports tck]

# scan_en is held high through the whole load and unload, so every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here .. boundary.sdc]
source [file join $here grade.sdc]
source [file join $here .. crossings.sdc]
