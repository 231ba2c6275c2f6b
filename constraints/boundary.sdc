set core_period   [get_property [get_clocks clk] period]
set fabric_period [get_property [get_clocks hclk] period]
set test_period   [get_property [get_clocks tck] period]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold 8 $clock
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so they take twice the derate.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late  -cell_delay 1.10 $register_files

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test   [at_mean_arrival tck]

# scheduler
set inputs  [get_ports -filter "direction == input" sch_*]
set outputs [get_ports -filter "direction == output" sch_*]
set_input_delay  -max 375 {*}$core $inputs
set_input_delay  -min 0   {*}$core $inputs
set_output_delay -max 420 {*}$core $outputs
set_output_delay -min 0   {*}$core $outputs

# dfi channels
set inputs  [get_ports -filter "direction == input" {dfi0_* dfi1_*}]
set outputs [get_ports -filter "direction == output" {dfi0_* dfi1_*}]
set_input_delay  -max 470 {*}$core $inputs
set_input_delay  -min 0   {*}$core $inputs
set_output_delay -max 420 {*}$core $outputs
set_output_delay -min 0   {*}$core $outputs

# safety manager
set outputs [get_ports err_*]
set_output_delay -max 515 {*}$core $outputs
set_output_delay -min 0   {*}$core $outputs

# ahb-lite and fabric reset
set inputs  [get_ports -filter "direction == input" {ahb_* hresetn}]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  -max 1250 {*}$fabric $inputs
set_input_delay  -min 0    {*}$fabric $inputs
set_output_delay -max 1250 {*}$fabric $outputs
set_output_delay -min 0    {*}$fabric $outputs

# scan chains, 0 to 14 on clk and 15 on hclk
set inputs  {}
set outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend inputs  "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set_input_delay  -max [expr {0.2 * $core_period}] {*}$core [get_ports $inputs]
set_input_delay  -min 0                           {*}$core [get_ports $inputs]
set_output_delay -max [expr {0.2 * $core_period}] {*}$core [get_ports $outputs]
set_output_delay -min 0                           {*}$core [get_ports $outputs]
set_input_delay  -max [expr {0.2 * $fabric_period}] {*}$fabric [get_ports {scan_in[15]}]
set_input_delay  -min 0                             {*}$fabric [get_ports {scan_in[15]}]
set_output_delay -max [expr {0.2 * $fabric_period}] {*}$fabric [get_ports {scan_out[15]}]
set_output_delay -min 0                             {*}$fabric [get_ports {scan_out[15]}]

# tap
set_output_delay -max [expr {0.2 * $test_period}] {*}$test [get_ports tdo]
set_output_delay -min 0                           {*}$test [get_ports tdo]

# rst_n is asserted and released at any time and drives only the asynchronous clears of the core reset synchronizer's
# two flip-flops. Its zero delay on clk makes their recovery checks endpoints of the timer, which bound the wire to one
# clk period. There is no hold or removal check, because a release close to an edge can only leave the first stage
# metastable for a cycle, which the second stage resolves, while the second stage itself still takes a low input.
# The synchronizer's output also holds the core-clock outputs idle from the assertion on. The timer does not follow
# clear arcs, so those outputs are timed from the second stage's clock instead, whose arc is about 13 ps shorter than
# the clear arc at SS.
set_input_delay 0 {*}$core [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The board launches tms and tdi on the falling edge of tck and trst_n at any time, unrelated to the block's own tck
# tree, so these wires are bounded to a quarter of the tck period and have no hold check.
set_max_delay [expr {0.25 * $test_period}] -ignore_clock_latency -from [get_ports {trst_n tms tdi}]
set_false_path -hold -from [get_ports {trst_n tms tdi}]
