create_clock -name clk  -period 938   [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]
create_clock -name tck  -period 20000 [get_ports tck]

# scan_en is held low while the memory BIST runs.
set_case_analysis 0 [get_ports scan_en]

# The BIST select register is held set, so the wrappers pass the controller's requests to the macros and the
# functional arms of their multiplexers drop out. The register has an inverted output only.
set_case_analysis 0 [get_pins {u_mbist.bist_active*/QN}]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]
