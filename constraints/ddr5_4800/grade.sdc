# What the DDR5-4800 grade changes in boundary.sdc, which it follows. The error outputs (515 ps), AHB-Lite
# (1250 ps), scan ends (a fifth of their clock's period), TAP and resets keep boundary.sdc's figures.

# In this grade's RTL, rst_n resets both flip-flops of the core reset synchronizer synchronously, so it reaches their
# data inputs rather than clears, and the core-clock outputs go idle at the second clk edge after the assertion.
# boundary.sdc's bound of one clk period and its missing hold check apply to those two paths alike.

# Three percent of 833 ps is 24.99 ps, below the specification's 25 ps of setup uncertainty on clk.
set_clock_uncertainty -setup [expr {max(25.0, 0.03 * $core_period)}] [get_clocks clk]

# The scheduler and the PHYs run on the DFI clock, so their budgets keep the release's share of the period,
# rounded toward the stricter side. With the exact periods of 1.2 and 1.066 GHz the outputs' share is 373.1 ps,
# one more than the limits' 373.

# scheduler
set inputs  [get_ports -filter "direction == input" sch_*]
set outputs [get_ports -filter "direction == output" sch_*]
set_input_delay  -max 334 {*}$core $inputs
set_input_delay  -min 0   {*}$core $inputs
set_output_delay -max 374 {*}$core $outputs
set_output_delay -min 0   {*}$core $outputs

# dfi channels
set inputs  [get_ports -filter "direction == input" {dfi0_* dfi1_*}]
set outputs [get_ports -filter "direction == output" {dfi0_* dfi1_*}]
set_input_delay  -max 418 {*}$core $inputs
set_input_delay  -min 0   {*}$core $inputs
set_output_delay -max 374 {*}$core $outputs
set_output_delay -min 0   {*}$core $outputs
