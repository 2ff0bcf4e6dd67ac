# Rebuild engine top, functional mode

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

source [file join [file dirname [info script]] rbe_common.sdc]

# test_mode is 0 in functional use, in the flow too, since its paths through the port masks
# are never taken there. Sign-off also holds scan_en, which the flow leaves free so that the
# scan paths are timed and repaired at the core period as well.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::hold_test_ports]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# read data streams
set_input_delay {*}$core_reference -max 400 [get_ports -filter "direction == input" rdata*]
set_input_delay {*}$core_reference -min 0 [get_ports -filter "direction == input" rdata*]
set_output_delay {*}$core_reference -max 400 [get_ports {rdata0_ready rdata1_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {rdata0_ready rdata1_ready}]

# strip read requests
set_output_delay {*}$core_reference -max 445 [get_ports -filter "direction == output" rdreq_*]
set_output_delay {*}$core_reference -min 0 [get_ports -filter "direction == output" rdreq_*]
set_input_delay {*}$core_reference -max 445 [get_ports rdreq_ready]
set_input_delay {*}$core_reference -min 0 [get_ports rdreq_ready]

# spare writes
set_output_delay {*}$core_reference -max 355 [get_ports -filter "direction == output" spare*]
set_output_delay {*}$core_reference -min 0 [get_ports -filter "direction == output" spare*]
set_input_delay {*}$core_reference -max 355 [get_ports {spare0_ready spare1_ready}]
set_input_delay {*}$core_reference -min 0 [get_ports {spare0_ready spare1_ready}]

# descriptors and completions
set_input_delay {*}$core_reference -max 320 [get_ports -filter "direction == input" {desc_* cpl_*}]
set_input_delay {*}$core_reference -min 0 [get_ports -filter "direction == input" {desc_* cpl_*}]
set_output_delay {*}$core_reference -max 320 [get_ports -filter "direction == output" {desc_* cpl_*}]
set_output_delay {*}$core_reference -min 0 [get_ports -filter "direction == output" {desc_* cpl_*}]

# test ports, which carry no data in functional use
# Chain 3 holds the reg_clk flops and is timed on reg_clk, and scan_en reaches both clocks.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 100 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_reference -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core_reference -max 100 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$reg_reference -max 100 [get_ports {scan_in[3]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg_reference -max 100 [get_ports {scan_out[3]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[3]}]
set_input_delay {*}$reg_reference -max 100 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_reference -min 0 -add_delay [get_ports scan_en]

# register port
set_input_delay {*}$reg_reference -max 2000 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$reg_reference -min 0 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$reg_reference -max 2000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$reg_reference -min 0 [get_ports {reg_ack reg_rdata}]

# register port crossings
# The held address, data and direction words are read only once the two-flop synchronized
# request is high, at least two core cycles after they launch, so one core period bounds them
# with a cycle to spare. The same holds for the acknowledge and read data in reg_clk cycles.
# Hold has no meaning between the two unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 889
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 5000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# Each reset asserts asynchronously and is released through its own synchronizer, so it has no
# input delay. One period of its own clock bounds its way to the synchronizers' clear pins, the
# slices' own included, and the synchronizer takes care of removal.
# The slices' views check core_rst_n against core_clk, so the port gets a zero input delay on
# that clock; the bound below still decides its paths.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 889
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 5000
set_false_path -hold -from [get_ports reg_rst_n]
