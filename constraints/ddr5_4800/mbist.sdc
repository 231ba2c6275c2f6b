# DDR5-4800 speed grade: the core clock is the DFI clock at the 1:2 ratio, 1.2 GHz.
create_clock -name clk  -period 833   [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]
create_clock -name tck  -period 20000 [get_ports tck]

# scan_en is held low while the memory BIST runs.
set_case_analysis 0 [get_ports scan_en]

# The BIST select register is held set, so the wrappers pass the controller's requests to the macros and the
# functional arms of their multiplexers drop out. The register has an inverted output only.
set_case_analysis 0 [get_pins {u_mbist.bist_active*/QN}]

set here [file dirname [info script]]
source [file join $here .. boundary.sdc]
source [file join $here grade.sdc]
source [file join $here .. crossings.sdc]
