# Slice placement: global placement, scan stitching, repair and legal sites
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl

flow_read_libraries
read_db $build/2_floorplan.odb
flow_read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
flow_report_timing 3_1_global

# chains follow the flops' places, so they are stitched only now
scan_stitch $scan_chains $scan_no_chain_end 10.0

# Room for the arbiter's late change: a blockage beside each bank's
# arbiter, which legalization clears and the change will take over.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp $arbiter_pattern [$inst getName] -> bank]} {
    set box [$inst getBBox]
    lappend arbiter_x($bank) [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend arbiter_y($bank) [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
}

# The room moves sideways to the nearest place clear of tap cells, which are
# fixed and would fail legalization under a blockage.
proc room_clear_of_taps {block x y side} {
  set low [expr {$y - $side / 2}]
  set high [expr {$y + $side / 2}]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] / 1000.0 > $low && [$box yMin] / 1000.0 < $high} {
      lappend taps [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    }
  }
  set candidates [list $x]
  foreach tap $taps {
    lappend candidates [expr {[lindex $tap 0] - $side / 2 - 0.1}] [expr {[lindex $tap 1] + $side / 2 + 0.1}]
  }
  set best {}
  foreach candidate $candidates {
    set clear 1
    foreach tap $taps {
      if {$candidate - $side / 2 < [lindex $tap 1] && [lindex $tap 0] < $candidate + $side / 2} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq {} || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

proc taps_inside {block x1 y1 x2 y2} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {[$box xMax] / 1000.0 > $x1 && [$box xMin] / 1000.0 < $x2 && [$box yMax] / 1000.0 > $y1 && [$box yMin] / 1000.0 < $y2} {
        incr found
      }
    }
  }
  return $found
}

set side [expr {sqrt($change_room_um2)}]
set rooms {}
foreach bank [concat $north_banks $south_banks] {
  if {![info exists arbiter_x($bank)]} {
    error "place: no arbiter cells found for bank $bank"
  }
  set count [llength $arbiter_x($bank)]
  set y [expr {[tcl::mathop::+ {*}$arbiter_y($bank)] / $count}]
  set x [room_clear_of_taps $block [expr {[tcl::mathop::+ {*}$arbiter_x($bank)] / $count}] $y $side]
  lappend rooms [list [expr {$x - $side / 2}] [expr {$y - $side / 2}] [expr {$x + $side / 2}] [expr {$y + $side / 2}]]
  puts [format "place: room for bank %d's arbiter at %.1f %.1f" $bank $x $y]
}

# The rooms stay empty until the change, so the rows between two rooms
# side by side would have no tap of their own. Such rooms become one.
set merged 1
while {$merged} {
  set merged 0
  for {set first 0} {$first < [llength $rooms] && !$merged} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $rooms] && !$merged} {incr second} {
      lassign [lindex $rooms $first] ax1 ay1 ax2 ay2
      lassign [lindex $rooms $second] bx1 by1 bx2 by2
      if {$ay2 <= $by1 || $by2 <= $ay1} {
        continue
      }
      set gap_x1 [expr {min($ax2, $bx2)}]
      set gap_x2 [expr {max($ax1, $bx1)}]
      if {[taps_inside $block $gap_x1 [expr {max($ay1, $by1)}] $gap_x2 [expr {min($ay2, $by2)}]] > 0} {
        continue
      }
      set union [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
      if {[taps_inside $block {*}$union] > 0} {
        # Where one room would cover taps, the second room moves off the
        # first's rows, up or down as it stands, so no row lies between.
        set shift [expr {$by1 + $by2 > $ay1 + $ay2 ? $ay2 - $by1 : $ay1 - $by2}]
        set moved [list $bx1 [expr {$by1 + $shift}] $bx2 [expr {$by2 + $shift}]]
        if {[taps_inside $block {*}$moved] > 0} {
          error "place: the rooms at [lindex $rooms $first] and [lindex $rooms $second] leave rows without a tap"
        }
        set rooms [lreplace $rooms $second $second $moved]
        set merged 1
        puts [format "place: room at %.1f %.1f moved %.1f um off the rows of the room beside it" $bx1 $by1 $shift]
        continue
      }
      set rooms [lreplace [lreplace $rooms $second $second] $first $first $union]
      set merged 1
      puts [format "place: rooms joined into %.1f %.1f to %.1f %.1f, with no tap between them" {*}$union]
    }
  }
}
foreach room $rooms {
  create_blockage -region $room
}

if {[flow_check_stage 3_1_global 1 0] > 0} {
  error "place: stage checks failed after global placement"
}
flow_save 3_1_global

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# On the long wires from the band to the write pins deep in the bank channels,
# estimates from placement alone came out up to 170 ps better than global
# routes, so timing is repaired once more on global routes.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement -verbose
flow_report_timing 3_place

global_route -allow_congestion -verbose -congestion_report_file $build/reports/3_place.congestion.rpt
flow_report_timing 3_place_routes global_routing
if {[flow_check_stage 3_place] > 0} {
  error "place: stage checks failed after detailed placement"
}
flow_save 3_place
write_verilog $build/3_place.v
