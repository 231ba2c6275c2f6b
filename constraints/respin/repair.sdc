# Repair target of the respin: the release's func constraints on a core clock 88 ps shorter, so that the routed
# layout keeps at least 70 ps of setup slack at the release's 938 ps for a later metal-only change. Port budgets
# keep their absolute values, so port paths keep the same margin. Sign-off and the hand-off views use func.sdc.
create_clock -name clk  -period 850   [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]
create_clock -name tck  -period 20000 [get_ports tck]

# scan_en is held low in functional operation, as the interface requires.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here .. boundary.sdc]
source [file join $here .. crossings.sdc]

# the release's setup uncertainty on clk, 3% of 938 ps, rather than 3% of the shorter period
set_clock_uncertainty -setup 28.14 [get_clocks clk]
