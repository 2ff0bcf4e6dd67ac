# Stripe-buffer slice, scan shift

# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] rbe_common.sdc]

# Test mode keeps the synchronized reset released. scan_en stays free, so that its tree is
# timed into the capture edge as well as the shift paths.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# tester, 40% of the shift period on each side
set slice_inputs [get_ports -filter "direction == input" {wake beat_* drain_* done_* scan_* test_mode}]
set slice_outputs [all_outputs]
set_input_delay {*}$core_reference -max 4000 $slice_inputs
set_input_delay {*}$core_reference -min 0 $slice_inputs
set_output_delay {*}$core_reference -max 4000 $slice_outputs
set_output_delay {*}$core_reference -min 0 $slice_outputs

# reset
# The raw reset still clears the synchronizer in shift, asynchronously, and test mode holds its
# output released. One shift period bounds it.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
set_false_path -hold -from [get_ports core_rst_n]
