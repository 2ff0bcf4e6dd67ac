# Holds a placed slice or the placed top to its floorplan and scan targets
set level_setup [expr {[info exists ::env(TARGETS_LEVEL)] ? $::env(TARGETS_LEVEL) : "rbe_slice"}]
source [file dirname [info script]]/$level_setup/setup.tcl
source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/scan.tcl

if {$design eq "rbe_slice"} {
  set utilization_band {0.49 0.55}
  set top_layer M5
} else {
  set top_layer M7
  set scan_chains [expr {[llength $scan_core_chains] + 1}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)

# a faulty copy for the check's own test
if {[info exists ::env(TARGETS_EDIT)] && $::env(TARGETS_EDIT) ne ""} {
  source $::env(TARGETS_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc verdict {name ok detail} {
  puts "TARGET [expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
if {$design eq "rbe_slice"} {
  verdict utilization [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
    [format "%.1f%% (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * [lindex $utilization_band 0]}] [expr {100 * [lindex $utilization_band 1]}]]
}

# keep-outs: no cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells inside the [format %.1f $macro_halo] um halos of [llength $macros] macros"

# Pin sides: every signal pin of a slice on the west edge, and at the top the
# host side on the north edge and the drive side on the south edge. Every pin
# stays on a layer no higher than the top one.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set die [$block getDieArea]
set off_edge 0
set too_high 0
set signal_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "POWER" || [$port getSigType] eq "GROUND"} {
    continue
  }
  incr signal_pins
  set name [$port getName]
  set side west
  if {$design ne "rbe_slice"} {
    set side none
    foreach {groups edge} [list $north_pins north $south_pins south] {
      foreach {group patterns} $groups {
        if {[scan_matches $name $patterns]} {
          set side $edge
        }
      }
    }
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      switch $side {
        west {set on_edge [expr {[$shape xMin] == [$core xMin]}]}
        north {set on_edge [expr {[$shape yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$shape yMin] == [$die yMin]}]}
        default {set on_edge 0}
      }
      if {!$on_edge} {
        incr off_edge
        puts "  pin $name is not on the $side edge"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr too_high
      }
    }
  }
}
if {$design eq "rbe_slice"} {
  verdict pin-sides [expr {$off_edge == 0}] "$signal_pins signal pins, $off_edge off the west edge"
} else {
  verdict pin-sides [expr {$off_edge == 0}] "$signal_pins signal pins, $off_edge off their planned north or south edge"
}

# The side of a placed block or macro that its signal pins lie on, found
# from the pins' shapes as placed, or "mixed"
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      set edge west
    } elseif {[$pin xMax] == [$box xMax]} {
      set edge east
    } else {
      set edge inside
    }
    if {[lsearch -exact $edges $edge] < 0} {
      lappend edges $edge
    }
  }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "mixed"}]
}

if {$design ne "rbe_slice"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set slice_box {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $slice_master} {
      dict set slice_box [$macro getName] $macro
    }
  }
  if {[lsort [dict keys $slice_box]] ne [lsort [dict keys $slice_places]]} {
    verdict slices 0 "found [lsort [dict keys $slice_box]], planned [lsort [dict keys $slice_places]]"
  }

  # slices in their planned corners and orientations, pins facing the spine
  set spine_west [$die xMin]
  set spine_east [$die xMax]
  foreach name [dict keys $slice_box] {
    set slice [dict get $slice_box $name]
    set box [$slice getBBox]
    lassign [dict get $slice_places $name] column row orientation
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found_column [expr {$centre_x < $middle ? "west" : "east"}]
    set found_row [expr {$centre_y < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    set facing [expr {$column eq "west" ? "east" : "west"}]
    set edge [pin_edge $slice]
    if {$column eq "west"} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    verdict "slice $name" [expr {$found_column eq $column && $found_row eq $row && [$slice getOrient] eq $orientation && $edge eq $facing}] \
      "$found_row $found_column, [$slice getOrient], pins on its $edge edge (planned $row $column, $orientation, pins $facing)"
    set columns($column,$row) $box
  }

  # channel between the north and south slice of each column
  foreach column {west east} {
    if {![info exists columns($column,north)] || ![info exists columns($column,south)]} {
      verdict "channel $column" 0 "the $column column lacks a slice"
      continue
    }
    set channel [expr {([$columns($column,north) yMin] - [$columns($column,south) yMax]) / 1000.0}]
    verdict "channel $column" [expr {$channel >= 0 && $channel <= $max_channel}] \
      [format "%.2f um between the slices (at most %.1f um)" $channel $max_channel]
  }

  # Spine macros stand between the slices, and each one's pins face away
  # from the spine's middle line towards the logic in its lane.
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $slice_master} {
      continue
    }
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= $spine_west && [$box xMax] <= $spine_east}]
    set outward [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    set edge [pin_edge $macro]
    verdict "spine macro [$macro getName]" [expr {$inside && $edge eq $outward}] \
      [format "%s at x %.2f to %.2f um in a spine of %.2f to %.2f um, pins on its %s edge (planned %s)" \
        [$macro getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
        [expr {$spine_west / 1000.0}] [expr {$spine_east / 1000.0}] $edge $outward]
  }
}

# Macro orientation: the two macros of a bank stand side by side, and each
# one's pin edge faces the other. The LEF has every pin on the left edge,
# which R0 and MX keep on the west and MY and R180 turn east.
if {$design eq "rbe_slice"} {
  foreach macro $macros {
    regexp $bank_pattern [$macro getName] -> bank
    lappend bank_macros($bank) $macro
  }
  foreach bank [lsort [array names bank_macros]] {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bank_macros($bank)]
    if {[llength $pair] != 2} {
      verdict "orientation bank $bank" 0 "[llength $pair] macros"
      continue
    }
    lassign $pair west east
    set west_faces [expr {[$west getOrient] in {MY R180}}]
    set east_faces [expr {[$east getOrient] in {R0 MX}}]
    set level [expr {[[$west getBBox] yMin] == [[$east getBBox] yMin]}]
    verdict "orientation bank $bank" [expr {$west_faces && $east_faces && $level}] \
      "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }

  # The macros' M4 pins lie 12 nm past a multiple of the 48 nm track pitch
  # from the macro's lower edge, so an upright macro must stand on a multiple
  # of the pitch and a flipped one half a pitch off it.
  foreach macro $macros {
    set offset [expr {[[$macro getBBox] yMin] % 48}]
    set wanted [expr {[$macro getOrient] in {R0 MY} ? 0 : 24}]
    verdict "track grid [$macro getName]" [expr {$offset == $wanted}] \
      [format "%s at y %.3f um, %d nm past the M4 pitch (planned %d)" [$macro getOrient] \
        [expr {[[$macro getBBox] yMin] / 1000.0}] $offset $wanted]
  }
}

# scan chains: each runs from scan_in[i] to scan_out[i], and every scan flop
# lies on exactly one of them
set scan_flops {}
foreach cell $cells {
  if {[$cell findITerm SI] ne "NULL" && [$cell findITerm SE] ne "NULL"} {
    lappend scan_flops $cell
  }
}
# The flops that a chain net reaches next, through the buffers and inverters
# that repair puts on it, and whether it reaches the chain's output.
proc chain_step {net output} {
  set next {}
  set ends 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    if {$net eq $output} {
      set ends 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return [list $next $ends]
}

array set visits {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    verdict "chain $chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing or open"
    continue
  }
  set net [$input getNet]
  set length 0
  set reached 0
  while {$length <= [llength $scan_flops]} {
    lassign [chain_step $net [$output getNet]] next ends
    if {$ends && $length > 0} {
      set reached 1
      break
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    incr visits([$flop getName])
    lappend chain_flops($chain) $flop
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  verdict "chain $chain" $reached "$length flops from scan_in\[$chain\][expr {$reached ? " to scan_out\[$chain\]" : ", broken"}]"
}

# The clock port behind a clock pin's net, through buffers, inverters and
# clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName] ($master)"
    }
  }
  return "a chain of more than 64 cells"
}

# no chain of the top mixes clocks
if {$design ne "rbe_slice"} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![info exists chain_flops($chain)]} {
      continue
    }
    set clocks {}
    foreach flop $chain_flops($chain) {
      set root [clock_root [[$flop findITerm CLK] getNet]]
      if {[lsearch -exact $clocks $root] < 0} {
        lappend clocks $root
      }
    }
    verdict "chain $chain clock" [expr {[llength $clocks] == 1 && [lindex $clocks 0] in {core_clk reg_clk}}] \
      "clocked by [join $clocks {, }]"
  }
}

set missing 0
set repeated 0
foreach flop $scan_flops {
  set name [$flop getName]
  if {![info exists visits($name)]} {
    incr missing
  } elseif {$visits($name) > 1} {
    incr repeated
  }
}
verdict "chain cover" [expr {$missing == 0 && $repeated == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $missing on no chain, $repeated on more than one"

# Every flop is a scan flop but those of the reset synchronizer, none of
# which is, and every clock gate opens in shift.
set plain 0
set synchronizer_scanned 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  set excluded [scan_matches [$cell getName] $scan_exclude]
  if {[string match SDF* $master] && $excluded} {
    incr synchronizer_scanned
    puts "  [$cell getName] is a scan flop"
  } elseif {[string match DFF* $master] && !$excluded} {
    incr plain
    if {$plain <= 5} {
      puts "  [$cell getName] is not a scan flop"
    }
  }
}
verdict "scan swap" [expr {$plain == 0 && $synchronizer_scanned == 0}] \
  "$plain flops left plain, $synchronizer_scanned reset synchronizer flops on scan twins"

set gates 0
set shut 0
foreach cell $cells {
  if {![string match ICG* [[$cell getMaster] getName]]} {
    continue
  }
  incr gates
  set source [flow_buffered_source [[$cell findITerm SE] getNet]]
  if {$source ne "scan_en"} {
    incr shut
    puts "  clock gate [$cell getName] takes its test enable from $source"
  }
}
verdict "clock gates" [expr {$gates > 0 && $shut == 0}] "$gates gates, $shut with a test enable other than scan_en"

# routing layers: the flow's signal range and every pin stay at or below the top layer
regexp {^(\w+)-(\w+)$} $signal_layers -> lowest highest
verdict layers [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level && $too_high == 0}] \
  "signals on $signal_layers, $too_high pin shapes above $top_layer"

# The supply grid alone uses the metal layers above the top signal layer,
# and both rails reach each of them.
if {$design ne "rbe_slice"} {
  set foreign {}
  array set rail_layers {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] <= $top_level} {
          continue
        }
        if {$type eq "POWER" || $type eq "GROUND"} {
          set rail_layers([$net getName],[$layer getName]) 1
        } elseif {[lsearch -exact $foreign [$net getName]] < 0} {
          lappend foreign [$net getName]
        }
      }
    }
  }
  set missing_rails {}
  foreach rail {VDD VSS} {
    for {set level [expr {$top_level + 1}]} {$level <= [$tech getRoutingLayerCount]} {incr level} {
      set name [[$tech findRoutingLayer $level] getName]
      if {[regexp {^M\d+$} $name] && ![info exists rail_layers($rail,$name)]} {
        lappend missing_rails "$rail on $name"
      }
    }
  }
  verdict "supply layers" [expr {[llength $foreign] == 0 && [llength $missing_rails] == 0}] \
    "above $top_layer: [llength $foreign] other nets, missing [expr {[llength $missing_rails] ? [join $missing_rails {, }] : {none}}]"
}

puts "TARGETS [expr {$failures == 0 ? {PASS} : {FAIL}}]: $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
