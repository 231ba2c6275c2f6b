# DDR5-4800 speed grade: the core clock is the DFI clock at the 1:2 ratio, 1.2 GHz.
create_clock -name clk  -period 833   [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]
create_clock -name tck  -period 20000 [get_ports tck]

# scan_en is held low in functional operation, as the interface requires.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here .. boundary.sdc]
source [file join $here grade.sdc]
source [file join $here .. crossings.sdc]
