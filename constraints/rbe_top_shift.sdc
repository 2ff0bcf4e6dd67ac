# Rebuild engine top, scan shift

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

source [file join [file dirname [info script]] rbe_common.sdc]

# Test mode keeps the synchronized resets released. scan_en stays free, so that its tree
# is timed into the capture edge as well as the shift paths.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# tester, 40% of the shift period on each side
# Chain 3 holds the reg_clk flops, so the tester drives and samples it on reg_clk. scan_en
# reaches flops and gates of both clocks.
set core_inputs [get_ports -filter "direction == input" {desc_* cpl_* rdreq_* rdata* spare* scan_en test_mode}]
set core_outputs [get_ports -filter "direction == output" {desc_* cpl_* rdreq_* rdata* spare*}]
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 4000 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core_reference -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_reference -max 4000 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_reference -min 0 [concat $core_outputs $core_scan_out]

set_input_delay {*}$reg_reference -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg_reference -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[3]}]
set_input_delay {*}$reg_reference -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_reference -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$reg_reference -max 4000 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$reg_reference -min 0 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$reg_reference -max 4000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$reg_reference -min 0 [get_ports {reg_ack reg_rdata}]

# register port crossings
# The tester runs both clocks from its own sources, so the functional crossings stay asynchronous.
# No chain mixes the clocks. One shift period bounds every crossing, for the reasons given in the
# functional constraints, and hold between the unrelated clocks is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 10000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 10000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# The raw resets still clear their synchronizers in shift, asynchronously, and test mode holds the
# synchronized outputs released. One shift period bounds them.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 10000
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
