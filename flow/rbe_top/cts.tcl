# Top clock tree: trees under the root and every clock gate, SRAMs on the
# register tree, port budgets from the built tree, repair at SS and FF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl

top_read_libraries
read_db $build/3_place.odb
flow_read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# The tree builder would put the SRAMs on a tree of their own with the
# slices, clocked well before the flops that feed them. Their clock pins are
# taken off until the tree stands and then join the tree beside the nearest
# flop that shared their gated clock.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $slice_master} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[$other findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $other
    }
  }
  if {[llength $flops] == 0} {
    error "cts: [$inst getName] shares its clock with no flop"
  }
  $pin disconnect
  lappend srams $inst $flops
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM gets a leaf buffer of its own, a sibling of the nearest flop's
# leaf buffer, because its clock pin lies tens of um from the flops and
# would slow the edges of their leaf.
set sram_buffers {}
foreach {inst flops} $srams {
  set pin [$inst findITerm $sram_clock_pin]
  set box [$pin getBBox]
  set nearest {}
  set best -1
  foreach flop $flops {
    lassign [centre $flop] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set parent [[$nearest findITerm CLK] getNet]
  foreach iterm [$parent getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
    }
  }
  $pin connect $parent
  set name [$inst getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/$sram_clock_pin] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  set sram_buffer [[[$pin getNet] getFirstOutput] getInst]
  # A tap buffer beside the feeding net's driver takes the long wire to the
  # SRAM's own buffer. Four tiles' wires on the mapper's gate left its
  # registers 30 ps after the rest.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] clkbuf_tap_[$inst getId]]
  set tap_net [odb::dbNet_create $block clknet_tap_[$inst getId]]
  [$sram_buffer findITerm A] disconnect
  [$sram_buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $parent
  flow_place_beside_driver $buffer $parent
  set feeds [list $parent]
  set driver [$parent getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend feeds [[[$driver getInst] findITerm A] getNet]
    set driver [[lindex $feeds end] getFirstOutput]
  }
  lappend sram_buffers $inst $buffer $feeds
  puts [format "cts: %s clocked from %s, beside %s %.1f um away" $name [$parent getName] [$nearest getName] [expr {$best / 1000.0}]]
}
global_connect

# The registers' mean arrival, taken late like the SRAMs' own
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# An SRAM's own buffer and its wire into the macro's clock pin left the SRAMs
# up to 45 ps after the registers' mean at SS. Each buffer moves up or down
# its chain of feeds until the SRAM's clock arrives within a few ps of its
# aim, on global routes. The aim lies ahead of the mean, for the SRAMs' hold
# and because routed wires came up to 20 ps later than the estimate.
set sram_clock_late 15
set sram_clock_early 15
array set position {}
array set tried {}
foreach {inst buffer feeds} $sram_buffers {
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
  foreach {inst buffer feeds} $sram_buffers {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/$sram_clock_pin]
    set gap [expr {[get_property $pin arrival_max_rise] - $mean + $sram_clock_early}]
    set tried($inst,$position($inst)) $gap
    set step [expr {$gap > $sram_clock_late ? 1 : $gap < -$sram_clock_late ? -1 : 0}]
    set next [expr {$position($inst) + $step}]
    if {$step == 0 || $next < 0 || $next >= [llength $feeds]} {
      continue
    }
    # Between two feeds that both miss, the nearer one stays.
    if {[info exists tried($inst,$next)] && abs($tried($inst,$next)) >= abs($gap)} {
      continue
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
}
foreach {inst buffer feeds} $sram_buffers {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/$sram_clock_pin]
  puts [format "cts: %s clock at %.1f ps on global routes, fed %d levels above its flops' leaf, registers' mean %.1f ps" \
    [$inst getName] [get_property $pin arrival_max_rise] $position($inst) $mean]
}

# A clock of a few flops can be left without a tree, and a clock port
# must never drive registers directly.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set net [$port getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lappend sinks [$iterm getInst]
  }
  if {[llength $sinks] > 1} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -buffer_name [$net getName]_root -net_name [$net getName]_root
    puts "cts: [$net getName] drove [llength $sinks] clock pins directly and now drives a buffer"
  }
}

# scan_en reaches every scan flop and clock gate through the buffer tree
# that repair built at placement.
proc fanout_tree {net depth} {
  upvar #0 scan_tree tree
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      dict incr tree buffers
      fanout_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } else {
      dict incr tree pins
      dict set tree depth [expr {max($depth, [dict get $tree depth])}]
    }
  }
  dict set tree fanout [expr {max($loads, [dict get $tree fanout])}]
}
set scan_tree {buffers 0 pins 0 depth 0 fanout 0}
fanout_tree [[$block findBTerm scan_en] getNet] 0
puts "cts: scan_en reaches [dict get $scan_tree pins] pins through [dict get $scan_tree buffers] buffers,\
  [dict get $scan_tree depth] deep, fanout at most [dict get $scan_tree fanout]"

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
flow_report_timing 4_1_tree

# A gate's enable is checked against the gate's own clock, which comes early
# by the tree below it. Where an enable misses, the first buffer below the
# gate moves above it and the gate takes that buffer's load, which hands the
# enable the buffer's delay and leaves the flops' latency about as it was.
# The gate keeps its size, because the larger gates ask up to 40 ps more
# setup of the enable.
set late_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  set below [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$below getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {$slack >= 0 || [llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  # A small gate cannot drive its buffer's load: an ICGx3 of the tracker
  # moved below a BUFx24 drove eleven buffers with 108 ps edges and left its
  # 472 registers 60 ps after the rest. Its enable is left to repair.
  if {[lsearch -exact $weak_gates [[$inst getMaster] getName]] >= 0} {
    puts [format "cts: %s stays above %s, enable slack %.1f ps" [$inst getName] [$buffer getName] $slack]
    continue
  }
  set above [[$inst findITerm CLK] getNet]
  set branches [[$buffer findITerm Y] getNet]
  foreach iterm [list [$inst findITerm CLK] [$inst findITerm GCLK] [$buffer findITerm A] [$buffer findITerm Y]] {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $below
  [$inst findITerm CLK] connect $below
  [$inst findITerm GCLK] connect $branches
  incr late_gates
  puts [format "cts: %s below %s, enable slack %.1f ps" [$inst getName] [$buffer getName] $slack]
}
puts "cts: $late_gates clock gates moved below their first buffer"
flow_report_timing 4_2_gates

scan_order_by_arrival [concat $scan_core_chains $scan_register_chain]
flow_report_timing 4_3_chains

report_clock_skew > $build/reports/4_cts.skew.rpt
report_clock_skew -hold -include_internal_latency >> $build/reports/4_cts.skew.rpt

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
flow_report_timing 4_cts
report_clock_skew >> $build/reports/4_cts.skew.rpt

if {[flow_check_stage 4_cts] > 0} {
  error "cts: stage checks failed"
}
flow_save 4_cts
