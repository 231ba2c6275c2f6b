create_clock -name clk  -period 938   [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]
create_clock -name tck  -period 20000 [get_ports tck]

# scan_en is held low in functional operation, as the interface requires.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]
