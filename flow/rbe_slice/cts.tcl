# Slice clock tree, with setup and hold repaired at both corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl

flow_read_corners
read_db $build/3_place.odb
flow_read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Leaves aim at 55 ps of slew at SS, about 40 ps at TT. At the libraries' own
# aim of 33 ps every inferred gate drove a row of leaf buffers instead of its
# 18 to 32 flops, one stage more on every path.
set clock_max_slew 55
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# The SRAMs leave the clock net while the tree is built. As sinks of the tree
# they set its depth from the die's north and south edges, about 50 ps later
# for every register.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [[$pin getNet] getName]
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters {*}$tree_options

# The loads of a net, its driver left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The builder puts a second buffer between the root buffer at the pin and the
# root gate, which it moves to the middle of its registers. The root buffer
# drives that wire itself, and every register gains one stage, about 16 ps.
set root_loads [net_loads [[$block findBTerm core_clk] getNet]]
if {[llength $root_loads] == 1 && [string match BUF* [[[[lindex $root_loads 0] getInst] getMaster] getName]]} {
  set root_output [[[lindex $root_loads 0] getInst] findITerm Y]
  set loads [net_loads [$root_output getNet]]
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$second getMaster] getName]]} {
    set second_net [[$second findITerm Y] getNet]
    foreach iterm [net_loads $second_net] {
      $iterm disconnect
      $iterm connect [$root_output getNet]
    }
    puts "cts: [$second getName] taken out between the root buffer and the root gate"
    odb::dbInst_destroy $second
    odb::dbNet_destroy $second_net
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The buffers of the tree below one net
proc clock_buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend found {*}[clock_buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The nets that can feed an SRAM's buffer: a tree buffer's output, its input,
# and so on up to the gate
proc clock_feeds {buffer} {
  set feeds [list [[$buffer findITerm Y] getNet]]
  set driver [$buffer findITerm Y]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    lappend feeds [$input getNet]
    set driver [[$input getNet] getFirstOutput]
  }
  return $feeds
}

# The SRAMs' clock pins lie at the die's north and south edges, away from
# the registers. Each gets a buffer of its own beside the pin, fed at first
# from the nearest buffer of the tree behind the same gate.
set trees {}
foreach {inst gated} $macro_clocks {
  if {![dict exists $trees $gated]} {
    dict set trees $gated [clock_buffers_below [$block findNet $gated]]
  }
}
# Hung on a net of the tree, an SRAM's long wire slowed every register
# below: three SRAMs on one BUFx12f left its 2,120 registers 25 ps after the
# rest, and they set the slice's insertion. A tap buffer beside the driver of
# the feeding net takes the wire instead, and the SRAM's own buffer keeps the
# edge at the pin sharp.
set macro_buffers {}
foreach {inst gated} $macro_clocks {
  set pin [$inst findITerm clk]
  lassign [box_center [$pin getBBox]] x y
  set nearest {}
  foreach candidate [dict get $trees $gated] {
    lassign [box_center [$candidate getBBox]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $candidate]
    }
  }
  if {$nearest eq {}} {
    error "cts: no buffer of the tree on $gated for [$inst getName]"
  }
  lassign $nearest distance tree_buffer
  set feeds [clock_feeds $tree_buffer]
  set name [$inst getName]
  regsub -all {[^A-Za-z0-9]+} [string map {{u_sram.u_macro} {}} $name] _ label
  set net [odb::dbNet_create $block clknet_macro_$label]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$label]
  set tap_net [odb::dbNet_create $block clknet_tap_$label]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $macro_tap_buffer] clkbuf_tap_$label]
  [$tap findITerm A] connect [lindex $feeds 0]
  [$tap findITerm Y] connect $tap_net
  flow_place_beside_driver $tap [lindex $feeds 0]
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
  set core [$block getCoreArea]
  set buffer_x [expr {$x + $side * int(($macro_halo + 1.0) * 1000)}]
  set buffer_y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $inst $tap $feeds
  puts [format "cts: %s clocked by its own buffer from %s, which stood %.1f um away" $name [$tree_buffer getName] [expr {$distance / 1000.0}]]
}
global_connect
detailed_placement

# Each SRAM buffer moves up or down its chain of feeds until the SRAM's clock
# arrives within a few ps of its aim ahead of the registers' mean. Estimates from placement
# priced the long nets to the die's edges 25 to 40 ps later than the routed
# wires do, which left the SRAMs early, so the arrivals are taken on global
# routes.
set ::clock_tree_built 1

# The registers' mean arrival, taken late like the SRAMs' own
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

array set position {}
array set tried {}
foreach {inst buffer feeds} $macro_buffers {
  set position($inst) 0
}
for {set round 0} {$round <= 4} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set mean [register_mean_arrival]
  if {$round == 4} {
    break
  }
  set moved 0
  foreach {inst buffer feeds} $macro_buffers {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/clk]
    set gap [expr {[get_property $pin arrival_max_rise] - $mean + $macro_clock_early}]
    set tried($inst,$position($inst)) $gap
    set step [expr {$gap > $macro_clock_late ? 1 : $gap < -$macro_clock_late ? -1 : 0}]
    set next [expr {$position($inst) + $step}]
    if {$step == 0 || $next < 0 || $next >= [llength $feeds]} {
      continue
    }
    # Between two feeds that both miss, the nearer one stays.
    if {[info exists tried($inst,$next)]} {
      if {abs($tried($inst,$next)) >= abs($gap)} {
        continue
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $feeds $next]
    flow_place_beside_driver $buffer [lindex $feeds $next]
    set position($inst) $next
    incr moved
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}
foreach {inst buffer feeds} $macro_buffers {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/clk]
  puts [format "cts: %s clock at %.1f ps on global routes, fed %d levels above %s, registers' mean %.1f ps" \
    [$inst getName] [get_property $pin arrival_max_rise] $position($inst) [[[[lindex $feeds 0] getFirstOutput] getInst] getName] $mean]
}

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir $build/reports
report_clock_skew > $build/reports/4_1_tree.skew.rpt
report_clock_latency >> $build/reports/4_1_tree.skew.rpt
flow_report_timing 4_1_tree
flow_report_corners 4_1_tree

# repair on global routes, for the reason given at placement
estimate_parasitics -placement
repair_design
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -allow_congestion
flow_report_timing 4_cts global_routing
flow_report_corners 4_cts
report_clock_skew > $build/reports/4_cts.skew.rpt
report_clock_latency >> $build/reports/4_cts.skew.rpt
if {[flow_check_stage 4_cts] > 0} {
  error "cts: stage checks failed"
}
flow_save 4_cts
