# Scan insertion by database edits: the router's tools have no scan commands
# that work on this kit.

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Each plain flop becomes its scan twin under the same name, with its scan
# enable on the scan_en port. The scan input stays open until stitching.
proc scan_swap_flops {flop_map exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block scan_en]
  array set twin $flop_map
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
      continue
    }
    set name [$inst getName]
    if {[scan_matches $name $exclude]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"

  scan_enable_clock_gates $block $enable
  return $swapped
}

# Synthesis ties the test enable of the clock gates that it infers low. Shift
# must clock every chain flop, so each gate's SE goes onto scan_en.
proc scan_enable_clock_gates {block enable} {
  set moved 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old eq $enable} {
      continue
    }
    if {$old ne "NULL"} {
      $pin disconnect
      scan_drop_ties $old
    }
    $pin connect $enable
    incr moved
  }
  puts "scan: $moved of $gates clock gates moved onto scan_en"
  return $moved
}

# Chains are cut from a loop over the placed flops: out along the lower half
# of a horizontal band and back along its upper half, in columns of
# alternating direction, so that every chain starts and ends at the west edge.
# Within a chain, the flops behind one clock net follow one another in loop
# order. A scan input fed from a flop on another gate's branch of the tree
# misses hold by the skew between the branches, and at the slice such links
# took over 5,000 of about 9,400 hold buffers.
proc scan_stitch {count no_end column} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: only $total scan flops for $count chains"
  }

  set column_dbu [ord::microns_to_dbu $column]
  set flops [lsort -integer -index 2 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {1 -1} {
      set keyed {}
      foreach flop $part {
        set slot [expr {[lindex $flop 1] / $column_dbu}]
        set rise [expr {$slot % 2 == 0 ? [lindex $flop 2] : -[lindex $flop 2]}]
        lappend keyed [list [expr {$direction * $slot}] [expr {$direction * $rise}] [lindex $flop 0]]
      }
      foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend order [lindex $item 2]
      }
    }

    # each clock net's flops together, the nets in order of first appearance
    set groups {}
    foreach inst $order {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $groups]]

    # a synchronizer's first stage never ends a chain
    set tail [lindex $order end]
    if {[scan_matches [$tail getName] $no_end]} {
      set order [lreplace $order end end]
      set order [linsert $order end-1 $tail]
    }

    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $output connect $previous
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      scan_drop_ties $old
    }
    $port connect $previous
    puts "scan: chain $chain holds [llength $order] flops"
  }
}

# A tie cell that held a scan output low goes once nothing reads it.
proc scan_drop_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# The next flop of a chain: the one scan input on a net, looked for through
# buffers and inverters that repair put on it
proc scan_next_flop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc scan_chain_flops {block index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [scan_next_flop $net]] ne ""} {
    if {[llength $flops] > 100000} {
      error "scan: chain $index does not end"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Once the tree stands, the inner flops of each chain are put in order of
# falling clock arrival, leaf by leaf, so that a scan input comes from a flop
# clocked no earlier than its own. The chains were cut by place alone, and
# their links between leaves missed hold by the leaves' skew: they took most
# of the top's 26,000 hold buffers. First and last flops stay, and so does
# the order of the flops on one leaf.
proc scan_order_by_arrival {chains} {
  set block [ord::get_db_block]
  foreach index $chains {
    set flops [scan_chain_flops $block $index]
    if {[llength $flops] < 3} {
      continue
    }
    set inner [lrange $flops 1 end-1]

    set keyed {}
    foreach flop $inner {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set pin [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
      set arrival [get_property $pin arrival_min_rise]
      dict lappend arrivals $leaf $arrival
      lappend keyed [list $leaf $flop]
    }
    set sorted {}
    foreach item [lsort -index 0 $keyed] {
      lassign $item leaf flop
      set values [dict get $arrivals $leaf]
      lappend sorted [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $flop]
    }
    set order [list [lindex $flops 0]]
    foreach item [lsort -real -decreasing -index 0 $sorted] {
      lappend order [lindex $item 1]
    }
    lappend order [lindex $flops end]

    set changed 0
    set dropped {}
    for {set position 1} {$position < [llength $order]} {incr position} {
      set flop [lindex $order $position]
      set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old eq $source} {
        continue
      }
      $si disconnect
      $si connect $source
      lappend dropped $old
      incr changed
    }
    scan_drop_idle_buffers $dropped
    unset arrivals
    puts "scan: chain $index of [llength $order] flops in order of clock arrival, $changed scan inputs moved"
  }
}

# Buffers left with no load once the scan inputs that they fed have moved
proc scan_drop_idle_buffers {nets} {
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    lappend nets [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
