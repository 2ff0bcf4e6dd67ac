# Top power grid: M1 and M2 rails in the spine's rows, M5 to M7 straps for
# the spine, M8 and M9 across the die under the bumps, vias onto the slices'
# M5 supply pins and onto the SRAMs' M4 stripes

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_pitch 10.8
set m6_offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0

# Bumps: each rail's on a 50 um grid, the two grids half a pitch apart in x
# and y, centred on the die. Under each column of bumps M9 runs as five
# straps that a 16 um pad covers, alternately VDD and VSS every 25 um. M8
# crosses them in groups of three, every 25 um for each rail. The kit allows
# no wire over 2 um wide on M8 and M9.
set bump_pitch 50.0
set bump_pad 16.0
set strap_width 1.8
set strap_step 3.0
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_x / 2 - $bump_pad / 2) / $half))}]
set rows [expr {int(floor(($die_y / 2 - $bump_pad / 2) / $half))}]

# Column and row -columns and -rows are the die's first. VDD takes the even
# columns and VSS the odd ones. VSS takes the die's bottom row and every
# second row above it. With VDD there, VSS dropped most at the spine's south
# end, among the spare path's port buffers.
proc bump_x {column} {
  expr {$::die_x / 2 + $::half * $column}
}
proc bump_y {row} {
  expr {$::die_y / 2 + $::half * $row}
}
proc bump_net {index} {
  expr {$index % 2 == 0 ? "VDD" : "VSS"}
}
proc bump_row_net {row} {
  expr {($row + $::rows) % 2 == 0 ? "VSS" : "VDD"}
}

foreach net {VDD VSS} {
  set first [expr {[bump_net [expr {-$columns}]] eq $net ? -$columns : 1 - $columns}]
  set centre [expr {[bump_x $first] - 2 * $strap_step - $core_x}]
  add_pdn_stripe -grid core -layer M9 -nets [lrepeat 5 $net] -width $strap_width \
    -spacing [expr {$strap_step - $strap_width}] -pitch $bump_pitch -offset $centre -extend_to_boundary
  set first [expr {$net eq "VDD" ? -$rows : -$rows + 0.5}]
  set centre [expr {[bump_y $first] - $strap_step - $core_y}]
  add_pdn_stripe -grid core -layer M8 -nets [lrepeat 3 $net] -width $strap_width \
    -spacing [expr {$strap_step - $strap_width}] -pitch $half -offset $centre -extend_to_boundary
}
# The lowest VSS group of M8 lies 36 um above the core's bottom edge, where
# the spine's south end holds the port buffers and the spare path's ends.
# Their current climbed that far on 0.544 um M7 straps, and VSS dropped
# 1.62% there against 1.5. One more VSS group halfway down takes it onto the
# M9 straps of the bottom row's pads.
set south_group [expr {([bump_y [expr {-$rows}]] - $strap_step + $core_y) / 2}]
add_pdn_stripe -grid core -layer M8 -nets [lrepeat 3 VSS] -width $strap_width \
  -spacing [expr {$strap_step - $strap_width}] -pitch [expr {2 * $die_y}] -number_of_straps 1 \
  -offset [expr {$south_group - $strap_step - $core_y}] -extend_to_boundary
# Sign-off's drop analysis feeds a slice's current in at the middle and at
# both ends of each of its M5 supply straps, which run the slice's full
# height. A pair of M6 straps crosses each row of slices at its middle, and
# another pair runs just inside each edge that the core grid's M6 straps
# leave more than 1.5 um away, so that this current meets the top's grid at
# once rather than after several um of the slice's 0.12 um straps.
set pair_width 0.544
set pair_half [expr {($pair_width + 0.096) / 2}]
set rows_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend rows_y [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set rows_y [lsort -unique $rows_y]
if {[llength $rows_y] != 2} {
  error "pdn: the slices stand in [llength $rows_y] rows, planned 2"
}
# distance from a slice edge to the core grid's first M6 strap inside it
proc core_m6_inside {edge direction} {
  set steps [expr {($edge - $::core_y - $::m6_offset) / $::m6_pitch}]
  if {$direction > 0} {
    return [expr {$::core_y + $::m6_offset + ceil($steps) * $::m6_pitch - 0.144 - $edge}]
  }
  return [expr {$edge - ($::core_y + $::m6_offset + floor($steps) * $::m6_pitch + 0.528)}]
}
set pairs {}
foreach row $rows_y {
  lassign $row bottom top
  lappend pairs [expr {($bottom + $top) / 2}]
  foreach edge [list $bottom $top] inside {1 -1} {
    if {[core_m6_inside $edge $inside] > 1.5} {
      lappend pairs [expr {$edge + $inside * ($pair_half + 0.3)}]
    }
  }
}
# A pair beside a slice edge that lies on the core's edge moves inwards until
# it fits inside the core.
set core_top [ord::dbu_to_microns [$core yMax]]
set pair_extent [expr {2 * $pair_width + 0.096}]
set pairs [lmap y $pairs {expr {min($y, $core_top - $pair_extent + $pair_half)}}]

# A pair that would meet a group of the core grid's M6 straps moves just
# past it, to the nearer side, since pdngen drops straps that break spacing.
proc clear_of_core_m6 {y} {
  set low [expr {$y - $::pair_half}]
  set high [expr {$low + $::pair_extent}]
  set group [expr {$::core_y + $::m6_offset + round(($low - $::core_y - $::m6_offset) / $::m6_pitch) * $::m6_pitch}]
  foreach start [list [expr {$group - $::m6_pitch}] $group [expr {$group + $::m6_pitch}]] {
    set end [expr {$start + 0.672}]
    if {$high > $start - 0.2 && $low < $end + 0.2} {
      set above [expr {$end + 0.2 + $::pair_half}]
      set below [expr {$start - 0.2 - $::pair_extent + $::pair_half}]
      return [expr {abs($above - $y) < abs($below - $y) ? $above : $below}]
    }
  }
  return $y
}
set pairs [lmap y $pairs {clear_of_core_m6 $y}]
foreach y $pairs {
  add_pdn_stripe -grid core -layer M6 -nets {VSS VDD} -width $pair_width -spacing 0.096 \
    -pitch [expr {2 * $die_y}] -number_of_straps 1 -offset [expr {$y - $pair_half - $core_y}]
}
puts "pdn: M6 pairs across the slices at [join [lmap y $pairs {format %.3f $y}] {, }] um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' M5 supply pins meet the core grid's M6 straps above them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -orient {R0 MY}
add_pdn_connect -grid slices -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -orient {R0 MY} -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

proc grid_covers {layer net x y} {
  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
          [$box xMin] <= $dbu_x && $dbu_x <= [$box xMax] && [$box yMin] <= $dbu_y && $dbu_y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach net {VDD VSS} {
    set found 0
    for {set step -40} {$step <= 40 && !$found} {incr step} {
      set found [grid_covers M6 $net $x [expr {$middle + $step * 0.05}]]
    }
    if {!$found} {
      error [format "pdn: no %s strap on M6 within 2 um of the middle of %s at %.3f um" $net [$inst getName] $middle]
    }
  }
}

# Every pad's footprint must fall on M9 of its own rail. The footprints are
# written out as feed points for sign-off's drop analysis, on each strap's
# middle line every 3.2 um.
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
  set net [bump_net $column]
  for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
    if {[bump_row_net $row] ne $net} {
      continue
    }
    dict incr pads $net
    foreach strap {-2 -1 0 1 2} {
      foreach step {-2 -1 0 1 2} {
        set x [expr {[bump_x $column] + $strap * $strap_step}]
        set y [expr {[bump_y $row] + $step * 3.2}]
        if {![grid_covers M9 $net $x $y]} {
          error [format "pdn: the %s pad at %.3f %.3f is not over M9 of its rail at %.3f %.3f" $net [bump_x $column] [bump_y $row] $x $y]
        }
        dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
}
set bumps [open $build/bumps.toml w]
puts $bumps "# The top's bump pads as sign-off's feed points, 25 on each 16 um pad's"
puts $bumps "# footprint on M9. Written by flow/rbe_top/pdn.tcl from the die outline"
puts $bumps "# ([format %.3f $die_x] x [format %.3f $die_y] um); signoff/rbe_top.bumps.toml is the committed copy."
puts $bumps "\[power\]"
foreach net {VDD VSS} {
  puts $bumps "sources.$net = \["
  puts $bumps "  [join [dict get $points $net] ",\n  "],"
  puts $bumps "\]"
}
close $bumps
puts "pdn: [dict get $pads VDD] VDD and [dict get $pads VSS] VSS pads on a ${bump_pitch} um pitch for each rail"
