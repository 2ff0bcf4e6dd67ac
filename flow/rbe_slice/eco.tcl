# Slice ECO: the changed logic of the patched RTL brought into the routed
# slice, with the clock tree, the macros, the power grid and the place of
# every other cell kept
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/corners.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/eco.tcl

set start $::env(ECO_START)
set stage 6_eco

# Scan is compared as the equivalence check does: held off, with its ports
# left out (the patch search's --held and --ignore below).

flow_read_corners
read_db $start/5_route.odb
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}
set block [ord::get_db_block]

# cells as they stand, for the record of what changed
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $filler_cells} {
    set start_cell([$inst getName]) [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
}

# The router follows every edit from here on, and routes what they touched.
global_route -start_incremental

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts "eco: chain $chain of [llength [scan_chain_flops $block $chain]] flops before the change"
}

# The patch is computed outside the layout tool, from the routed slice's own
# netlist and the patched synthesis, and proved there (flow/lib/eco_patch.py).
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/$stage.start.v
set patch_command [list $::env(ECO_PYTHON) [file dirname [info script]]/../lib/eco_patch.py]
foreach lib $slow_libs {
  lappend patch_libs --lib $lib
}
set time [clock seconds]
if {[catch {exec {*}$patch_command plan --old $build/$stage.start.v --new $netlist {*}$patch_libs \
      --held scan_en=0 --ignore scan_out* --plan $build/$stage.plan.tcl >@ stdout 2>@ stderr} message]} {
  error "eco: no patch: $message"
}
puts "eco: patch found in [expr {[clock seconds] - $time}] s"
set ::eco::plan {}
source $build/$stage.plan.tcl

# Rooms beside the arbiters: the blockages without an instance that
# placement left, each taken by the bank whose arbiter registers lie nearest
foreach inst [$block getInsts] {
  if {[regexp $arbiter_pattern [$inst getName] -> bank]} {
    set box [$inst getBBox]
    lappend arbiter_x($bank) [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend arbiter_y($bank) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set rooms {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    lappend rooms $blockage
  }
}
foreach bank [concat $north_banks $south_banks] {
  if {![info exists arbiter_x($bank)]} {
    error "eco: no arbiter registers found for bank $bank"
  }
  set x [expr {[tcl::mathop::+ {*}$arbiter_x($bank)] / [llength $arbiter_x($bank)]}]
  set y [expr {[tcl::mathop::+ {*}$arbiter_y($bank)] / [llength $arbiter_y($bank)]}]
  set best {}
  foreach blockage $rooms {
    set box [$blockage getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $blockage]
    }
  }
  if {$best eq {}} {
    error "eco: no room kept beside bank $bank's arbiter"
  }
  set box [[lindex $best 1] getBBox]
  set ::eco::room_centre($bank) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set room_blockage($bank) [lindex $best 1]
  puts [format "eco: room of bank %d at %.1f %.1f um, %.1f um from its arbiter" $bank \
    {*}[lmap value $::eco::room_centre($bank) {expr {$value / 1000.0}}] [expr {[lindex $best 0] / 1000.0}]]
}

# A new register goes to its bank's room. Logic first goes to the room
# nearest the endpoint that it feeds, and is placed again below.
proc nearest_room {x y} {
  set best {}
  foreach {room centre} [array get ::eco::room_centre] {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $room]
    }
  }
  return [lindex $best 1]
}

proc endpoint_room {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst ne "NULL" && ![info exists ::eco::cell_room($inst)]} {
    return [nearest_room {*}[$inst getLocation]]
  }
  if {[regexp $::bank_pattern $name -> bank] && [info exists ::eco::room_centre($bank)]} {
    return $bank
  }
  return [lindex [lsort [array names ::eco::room_centre]] 0]
}

# New registers, as scan flops under their RTL names, in their banks' rooms;
# new gates first in the room of bank 0, and placed below. Nets that the plan
# names {new ..} are made here.
array set twin $scan_flop_map
set new_flops {}
set new_net [dict create]
set clock_root [dict create]
foreach edit $::eco::plan {
  if {[lindex $edit 0] ne "cell"} {
    continue
  }
  lassign $edit - name master pins
  if {[eco_kind $master] eq "leaf"} {
    if {![info exists twin($master)] || [scan_matches $name $scan_exclude]} {
      error "eco: new register $name ($master) has no place on a scan chain"
    }
    set room [endpoint_room $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin($master)] [eco_db_name $name]]
    $inst setLocation {*}$::eco::room_centre($room)
    $inst setPlacementStatus PLACED
    set ::eco::cell_room($inst) $room
    lappend ::eco::added $inst
    lappend new_flops $inst
  } else {
    set inst [eco_new_cell $master [lindex [lsort [array names ::eco::room_centre]] 0]]
  }
  set plan_cell($name) $inst
  foreach {pin net} $pins {
    if {[lindex $net 0] eq "new" && [[$inst findITerm $pin] isOutputSignal]} {
      set db_net [odb::dbNet_create $block [lindex $net 1]]
      if {$db_net eq "NULL"} {
        error "eco: net [lindex $net 1] exists already"
      }
      [$inst findITerm $pin] connect $db_net
      dict set new_net [lindex $net 1] $db_net
      lappend ::eco::touched $db_net
    }
  }
}

proc plan_net {net new_net} {
  switch [lindex $net 0] {
    new {
      return [dict get $new_net [lindex $net 1]]
    }
    old {
      set db_net [eco_db_net [lrange $net 1 end]]
      if {$db_net eq "NULL"} {
        error "eco: the database has no net for $net"
      }
      return $db_net
    }
  }
  error "eco: unknown net $net in the plan"
}

set moved_loads 0
foreach edit $::eco::plan {
  if {[lindex $edit 0] eq "cell"} {
    lassign $edit - name master pins
    set inst $plan_cell($name)
    foreach {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[lindex $net 0] eq "clock"} {
        dict set clock_root $inst [lrange $net 1 end]
        continue
      }
      $iterm connect [plan_net $net $new_net]
      lappend ::eco::touched [$iterm getNet]
    }
  } else {
    lassign $edit - name pin net
    set inst [$block findInst [eco_db_name $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: the database has no pin $name/$pin"
    }
    eco_reconnect [$inst findITerm $pin] [plan_net $net $new_net]
    incr moved_loads
  }
}
set new_gates [expr {[llength $::eco::added] - [llength $new_flops]}]
puts "eco: [llength $new_flops] registers and $new_gates gates added, $moved_loads loads moved onto new logic"
set swept [eco_sweep]
puts "eco: [llength $swept] gates without a load removed"

# The edited slice is proved equal to the patched netlist once more, from the
# database as edited: every endpoint, by the solver.
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/$stage.edited.v
if {[catch {exec {*}$patch_command check --old $build/$stage.edited.v --new $netlist {*}$patch_libs \
      --held scan_en=0 --ignore scan_out* >@ stdout 2>@ stderr} message]} {
  error "eco: the edited slice differs from the patched netlist: $message"
}


# The new registers stay in their banks' rooms. Each new gate goes to the
# mean place of the cells that its nets meet, the new ones at their places of
# the round before, in a few rounds: much of the changed logic feeds the input
# FIFO and the banks' row registers, far from the arbiters, and gates kept in
# the rooms left its paths 430 ps short on the first ECO layout (runs record).
# Fillers make way and are placed again at the end; no cell of the routed
# slice moves.
remove_fillers
for {set round 0} {$round < 4} {incr round} {
  foreach inst $::eco::added {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set target($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      $inst setLocation {*}$target($inst)
    }
  }
}

# Placement: the new cells are legalized, and no other cell moves.
# Banks whose arbiters share a room name its blockage once each.
foreach blockage [lsort -unique [lmap {bank blockage} [array get room_blockage] {set blockage}]] {
  odb::dbBlockage_destroy $blockage
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::eco::cell_room($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0.0
set in_rooms 0
foreach inst $::eco::added {
  if {[info exists target($inst)]} {
    lassign $target($inst) x y
  } else {
    lassign $::eco::room_centre($::eco::cell_room($inst)) x y
    incr in_rooms
  }
  lassign [$inst getLocation] cell_x cell_y
  set farthest [expr {max($farthest, (abs($cell_x - $x) + abs($cell_y - $y)) / 1000.0)}]
}
puts "eco: $in_rooms new cells in the rooms, [expr {[llength $::eco::added] - $in_rooms}] at the mean place of their nets"
puts [format "eco: new cells placed at most %.1f um from their aim" $farthest]

# New flops join the nearest leaf of the tree below their clock gate, and the
# chain of a flop on that leaf, right behind it.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [eco_kind [[$inst getMaster] getName]]
      if {$kind in {buffer inverter}} {
        lappend pending [[eco_signal_output $inst] getNet]
      } elseif {$kind eq "leaf" && ![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc distance {inst x y} {
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Whether a buffer or inverter drives nothing but the way to a scan input
proc scan_only {inst} {
  foreach iterm [[[eco_signal_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    if {[eco_kind [[$load getMaster] getName]] ni {buffer inverter} || ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# The pin on a flop's scan output net that leads on to the next flop of its
# chain. Repair may have put a buffer on that net that also drives logic; the
# next flop's scan input is then taken off the buffer instead, so that the
# logic keeps its driver.
proc scan_link {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[eco_kind [[$inst getMaster] getName]] ni {buffer inverter}} {
      continue
    }
    set next [scan_next_flop [[eco_signal_output $inst] getNet]]
    if {$next eq ""} {
      continue
    }
    if {[scan_only $inst]} {
      return $iterm
    }
    puts "eco: scan path behind [$flop getName] shares [$inst getName] with logic, so [$next getName]/SI is moved alone"
    return [$next findITerm SI]
  }
  return NULL
}

set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach flop [lrange [scan_chain_flops $block $chain] 0 end-1] {
    dict set chain_of $flop $chain
  }
}
foreach flop $new_flops {
  set source [dict get $clock_root $flop]
  set root [eco_db_net $source]
  if {$root eq "NULL" || [$root getSigType] ne "CLOCK"} {
    error "eco: no clock tree on $source for [$flop getName]"
  }
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf [clock_leaves $root] {
    set buffer [[eco_net_driver $leaf] getInst]
    set distance [distance $buffer $x $y]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf $buffer]
    }
  }
  lassign $best - leaf buffer
  [$flop findITerm CLK] connect $leaf

  set previous {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $chain_of $inst] && ($previous eq {} || [distance $inst $x $y] < [lindex $previous 0])} {
      set previous [list [distance $inst $x $y] $inst]
    }
  }
  if {$previous eq {}} {
    dict for {inst chain} $chain_of {
      if {$previous eq {} || [distance $inst $x $y] < [lindex $previous 0]} {
        set previous [list [distance $inst $x $y] $inst]
      }
    }
  }
  set previous [lindex $previous 1]
  set link [scan_link $previous]
  if {$link eq "NULL"} {
    error "eco: no scan link found behind [$previous getName]"
  }
  set chain [dict get $chain_of $previous]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco_net_[incr ::eco::cells]]
    [$flop findITerm QN] connect $output
  }
  eco_reconnect $link $output
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  lappend ::eco::touched [[$previous findITerm QN] getNet] [[$flop findITerm SE] getNet]
  dict set chain_of $flop $chain
  set position [lsearch [scan_chain_flops $block $chain] $flop]
  puts "eco: [$flop getName] on leaf [$leaf getName] of [$buffer getName], chain $chain at position [expr {$position + 1}] behind [$previous getName]"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts "scan: chain $chain holds [llength [scan_chain_flops $block $chain]] flops"
}

# Repair of the new logic before it is routed, where the hooks give one: the
# cells that the routed slice had are held, and new cells and buffers are
# then legalized with every other cell locked.
if {[info procs eco_placed_repair] ne ""} {
  # Repair may take out nets, so the touched ones are kept by name.
  set touched_names {}
  foreach net [lsort -unique $::eco::touched] {
    if {![info exists ::eco::gone($net)]} {
      lappend touched_names [$net getName]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_placed_repair $setup_margin $hold_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco::touched {}
  array unset ::eco::gone
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend ::eco::touched $net
    }
  }
  foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend ::eco::touched $net
        }
      }
    }
  }
  puts [format "eco: after the repair on placement, wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Routing of what the edits touched. Wires of nets that lost or gained a pin
# go, and the router lays them again.
set rerouted {}
foreach net [lsort -unique $::eco::touched] {
  if {[info exists ::eco::gone($net)]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental

# Violations in a report of the router, with the signal nets they name
proc route_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  list [regexp -all -line {^\s*violation type:} $text] [lsort -unique $nets]
}

proc reroute_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    lappend ::rerouted [$net getName]
  }
  global_route -end_incremental
}

# The band beside the east macros is near its capacity, so nets that the
# router leaves in violation lose their wires and are routed again. An ECO's
# detailed route can also stop on a pin without access (DRT-1231) on a net
# that no edit touched. Those nets are routed again too.
file mkdir $build/reports
set drc_report $build/reports/$stage.drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    set stuck {}
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$block findNet [string trim $word "',."]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend stuck $net
      }
    }
    if {![string match *DRT-1231* $message] || [llength $stuck] == 0 || $attempt == 3} {
      error $message
    }
    puts "eco: detailed route $attempt stopped on [llength $stuck] nets without pin access, they are routed again"
    reroute_nets $stuck
    continue
  }
  lassign [route_violations $drc_report] violations nets
  if {$violations == 0 || $attempt == 3} {
    break
  }
  puts "eco: detailed route $attempt left $violations violations, their [llength $nets] nets are routed again"
  reroute_nets $nets
}
puts "$stage: $violations violations left by the router"
set antennas [check_antennas -report_file $build/reports/$stage.antenna.rpt]
puts "$stage: $antennas antenna violations"

# The router's own repair on extracted wires, where the hooks give one. It
# works on the new cells and the nets they drive alone: every cell of the
# routed slice is held as it is.
if {[info procs eco_routed_repair] ne ""} {
  set held {}
  foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  eco_routed_repair $setup_margin $hold_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  detailed_route -check_only -output_drc $build/reports/$stage.repaired.drc.rpt
  set violations [lindex [route_violations $build/reports/$stage.repaired.drc.rpt] 0]
  puts "$stage: $violations violations after the repair on extracted wires"
}

# The rooms' leftover sites get fillers of their own.
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

if {[flow_check_stage $stage] > 0} {
  error "eco: stage checks failed"
}

# What changed, against the cells as they stood
set report [open $build/reports/$stage.changes.rpt w]
set counts [dict create added 0 removed 0 moved 0 resized 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    continue
  }
  set name [$inst getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists start_cell($name)]} {
    dict incr counts added
    puts $report "added $name $master [$inst getLocation]"
    continue
  }
  lassign $start_cell($name) old_master x y orient
  if {$old_master ne $master} {
    dict incr counts resized
    puts $report "resized $name $old_master $master"
  }
  if {[lrange $now 1 end] ne [list $x $y $orient]} {
    dict incr counts moved
    puts $report "moved $name from $x $y $orient to [lrange $now 1 end]"
  }
  unset start_cell($name)
}
foreach name [lsort [array names start_cell]] {
  dict incr counts removed
  puts $report "removed $name [lindex $start_cell($name) 0]"
}
foreach net [lsort -unique $rerouted] {
  puts $report "rerouted $net"
}
close $report
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed], moved [dict get $counts moved], resized [dict get $counts resized], [llength [lsort -unique $rerouted]] nets routed again by the script"

# Extraction drops the router's patches from the database, so the layout is
# written first.
flow_save $stage
write_verilog $build/$stage.v

# Scan stitching and repair come after the proof of the edit, so the routed
# slice is proved equal to the patched netlist again.
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/$stage.routed.v
if {[catch {exec {*}$patch_command check --old $build/$stage.routed.v --new $netlist {*}$patch_libs \
      --held scan_en=0 --ignore scan_out* >@ stdout 2>@ stderr} message]} {
  error "eco: the routed slice differs from the patched netlist: $message"
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.spef
}
set report $build/reports/$stage.timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
puts [format "$stage: wns %.1f ps, tns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
flow_report_corners $stage
report_design_area

if {$violations > 0} {
  error "eco: the router left $violations violations"
}
