# Top routing: repair on global routes, detailed routing on M2 to M7,
# fillers, and the routed database with its netlist and reports
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../lib/common.tcl

top_read_libraries
read_db $build/4_cts.odb
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Every port that switches meets a buffer of its own, not logic: repair at
# the earlier stages takes out port buffers that gain no time.
set block [ord::get_db_block]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      incr logic
    }
  }
  if {$logic > 0 || [llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr buffered
  }
}
puts "route: $buffered ports buffered"
detailed_placement

global_route -congestion_report_file $build/reports/5_1_groute.congestion.rpt
flow_report_timing 5_1_groute global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin

# A clock gate whose enable still misses after repair gets its clock a buffer
# later, and its flops with it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack < $setup_margin} {
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name clkbuf_gate -net_name clknet_gate
    puts [format "route: %s clocked a buffer later, enable slack %.1f ps" [$inst getName] $slack]
  }
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Repair moved cells, so their nets are routed again.
global_route -verbose -congestion_report_file $build/reports/5_2_groute.congestion.rpt
flow_report_timing 5_2_groute global_routing

# Fillers go in before detailed routing, so that no decap cell lands beside a
# finished wire.
filler_placement $filler_cells
check_placement -verbose

# The kit's LEF states no antenna rules and the library has no diode, so
# the check stands in for a repair here.
check_antennas -report_file $build/reports/5_1_groute.antenna.rpt

detailed_route -output_drc $build/reports/5_route.drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_route.antenna.rpt

# Hold is repaired on extracted wires only. On global routes the spine's
# clock trunk read about 30 ps later than extracted, which put hold buffers
# on paths that met by 20 ps or more, most of them from the south slices'
# drain outputs.
if {[info procs routed_repair] ne ""} {
  routed_repair $route_hold_margin
  detailed_route -check_only -output_drc $build/reports/5_route.repaired.drc.rpt
  set channel [open $build/reports/5_route.repaired.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "5_route: $violations violations after the repair on extracted wires"
}

if {[flow_check_stage 5_route] > 0} {
  error "route: stage checks failed"
}
flow_save 5_route
write_verilog $build/5_route.v

# Timing on extracted wires, after the database is saved, because extraction
# drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
set report $build/reports/5_route.timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
puts "5_route: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps on extracted wires"
report_design_area
