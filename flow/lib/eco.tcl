# Functional ECO by database edits: the database side
#
# No tool computes the patch: flow/lib/eco_patch.py finds it on the netlists
# and proves it, and these procedures carry it out in the database.

namespace eval eco {
  variable cells 0
}

# leaf (register, clock gate or macro), buffer, inverter, tie or gate
proc eco_kind {master} {
  if {[info exists ::eco::kind($master)]} {
    return $::eco::kind($master)
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco: no cell $master in the libraries"
  }
  set cell [lindex [get_lib_cells -quiet $master] 0]
  set inputs 0
  foreach mterm [$db_master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  if {[$db_master isBlock] || ($cell ne "" && [get_property $cell is_sequential])} {
    set kind leaf
  } elseif {$inputs == 0} {
    set kind tie
  } elseif {$cell ne "" && [$cell is_buffer]} {
    set kind buffer
  } elseif {$cell ne "" && [$cell is_inverter]} {
    set kind inverter
  } else {
    set kind gate
  }
  set ::eco::kind($master) $kind
  return $kind
}
proc eco_db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc eco_signal_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc eco_signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# The driver of a database net through the buffers and inverter pairs that
# repair put in, as {port NAME} or {cell NAME PIN}, in netlist names
proc eco_db_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [expr {$inverted ? {} : [list port [$port getName]]}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set kind [eco_kind [[$inst getMaster] getName]]
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    } elseif {$kind ne "buffer"} {
      if {$inverted} {
        return {}
      }
      return [list cell [string map {\\ {}} [$inst getName]] [[$driver getMTerm] getName]]
    }
    set net [[eco_signal_input $inst] getNet]
  }
  return {}
}
# The database net that carries a netlist driver's signal. An input port is
# taken behind its own buffer, which no other load may share.
proc eco_db_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  if {$kind eq "port"} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      return NULL
    }
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [eco_kind [[[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
      set net [[eco_signal_output [[lindex $loads 0] getInst]] getNet]
    }
    return $net
  }
  if {$kind ne "cell"} {
    return NULL
  }
  set inst [$block findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_[incr ::eco::cells]]
    $iterm connect $net
    lappend ::eco::touched $net
  }
  return [$iterm getNet]
}
proc eco_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco::dropped $old
    lappend ::eco::touched $old
  }
  $iterm connect $net
  lappend ::eco::touched $net
}
# A new cell, placed in the room it belongs to
proc eco_new_cell {master room} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_[incr ::eco::cells]]
  lassign $::eco::room_centre($room) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco::added $inst
  set ::eco::cell_room($inst) $room
  return $inst
}
# Gates, buffers and ties left without a load, from the nets that lost one
proc eco_sweep {} {
  set nets $::eco::dropped
  set removed {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[info exists ::eco::gone($net)] || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {[llength $drivers] == 0} {
      set ::eco::gone($net) 1
      odb::dbNet_destroy $net
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    if {[eco_kind [[$inst getMaster] getName]] eq "leaf" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set output_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $output_net ne "NULL"} {
        lappend outputs $output_net
        incr used [llength [$output_net getBTerms]]
        foreach load [$output_net getITerms] {
          incr used [expr {![$load isOutputSignal]}]
        }
      }
    }
    if {$used > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {![$iterm isOutputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
        lappend nets $input_net
        lappend ::eco::touched $input_net
      }
    }
    if {[info exists ::eco::cell_room($inst)]} {
      unset ::eco::cell_room($inst)
      set ::eco::added [lsearch -all -inline -not -exact $::eco::added $inst]
    } else {
      lappend removed [$inst getName]
    }
    odb::dbInst_destroy $inst
    foreach output_net $outputs {
      set ::eco::gone($output_net) 1
      odb::dbNet_destroy $output_net
    }
  }
  return $removed
}
