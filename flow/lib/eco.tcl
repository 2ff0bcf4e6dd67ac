# Functional ECO by database edits
#
# No tool computes the patch. The routed database's own netlist and the new
# synthesis are simulated on the same random values of their registers,
# ports and macro outputs, which keep their names, so that nets are compared
# by what they compute: synthesis builds the same logic from other gates
# from one run to the next. Endpoints whose input computes something new are
# mended by moving the loads of a few old nets onto copies of the new logic,
# and only where no such move serves is an endpoint's cone copied whole.
# Gates left without a load are then taken out. A wrong match is possible in
# principle, which is why the result is proved equivalent to the RTL
# afterwards.

namespace eval eco {
  variable cells 0
  variable patterns 8192
  variable mask [expr {(1 << $patterns) - 1}]
  variable tries 8
  variable sample_mask [expr {(1 << 512) - 1}]
  # the first patterns, on which a move is tried before all of them
  variable trial_mask [expr {(1 << 2048) - 1}]
  variable held {}
  variable inserted_ports {}
  variable seed 0
  variable exact 0
  # registers of the new netlist that the routed slice lacked
  variable fresh_leaves {}
  # whether an endpoint counts as changed by its values alone, or also
  # because it depends on a new register
  variable by_value 0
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

proc eco_pin_direction {master pin} {
  set key $master/$pin
  if {![info exists ::eco::direction($key)]} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: cell $master has no pin $pin"
    }
    set clock [expr {[$mterm getSigType] eq "CLOCK"}]
    set lib_pin [lindex [get_lib_pins -quiet $master/[string map {[ \\[ ] \\]} $pin]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      set clock 1
    }
    set ::eco::direction($key) [list [$mterm getIoType] $clock]
  }
  return $::eco::direction($key)
}

# The Liberty function of a cell's output, as text and as a parsed tree
proc eco_function {master pin} {
  set key $master/$pin
  if {![info exists ::eco::function($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet $master/$pin] 0]
    set text [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $text]
    set position 0
    set tree [expr {$text eq "" ? {} : [eco_parse_sum $tokens position]}]
    set ::eco::function($key) [list $text $tree]
  }
  return $::eco::function($key)
}

proc eco_parse_sum {tokens position_name} {
  upvar $position_name position
  set terms [list [eco_parse_product $tokens position]]
  while {[lindex $tokens $position] in {+ ^}} {
    set operator [lindex $tokens $position]
    incr position
    set next [eco_parse_product $tokens position]
    if {$operator eq "^"} {
      set left [expr {[llength $terms] == 1 ? [lindex $terms 0] : [list or {*}$terms]}]
      set terms [list [list xor $left $next]]
    } else {
      lappend terms $next
    }
  }
  return [expr {[llength $terms] == 1 ? [lindex $terms 0] : [list or {*}$terms]}]
}

proc eco_parse_product {tokens position_name} {
  upvar $position_name position
  set factors [list [eco_parse_factor $tokens position]]
  while {[lindex $tokens $position] eq "*"} {
    incr position
    lappend factors [eco_parse_factor $tokens position]
  }
  return [expr {[llength $factors] == 1 ? [lindex $factors 0] : [list and {*}$factors]}]
}

proc eco_parse_factor {tokens position_name} {
  upvar $position_name position
  set token [lindex $tokens $position]
  incr position
  if {$token eq "!"} {
    return [list not [eco_parse_factor $tokens position]]
  }
  if {$token eq "("} {
    set inner [eco_parse_sum $tokens position]
    incr position
    return $inner
  }
  if {$token in {0 1}} {
    return [list constant $token]
  }
  return [list pin $token]
}

# A function tree on the values of its pins, one bit a pattern
proc eco_evaluate {tree values} {
  set operator [lindex $tree 0]
  switch $operator {
    pin {
      return [dict get $values [lindex $tree 1]]
    }
    constant {
      return [expr {[lindex $tree 1] ? $::eco::mask : 0}]
    }
    not {
      return [expr {[eco_evaluate [lindex $tree 1] $values] ^ $::eco::mask}]
    }
    and {
      set result $::eco::mask
      foreach operand [lrange $tree 1 end] {
        set result [expr {$result & [eco_evaluate $operand $values]}]
      }
    }
    or {
      set result 0
      foreach operand [lrange $tree 1 end] {
        set result [expr {$result | [eco_evaluate $operand $values]}]
      }
    }
    xor {
      set result 0
      foreach operand [lrange $tree 1 end] {
        set result [expr {$result ^ [eco_evaluate $operand $values]}]
      }
    }
  }
  return $result
}

# Random values for a register output, port or macro pin, drawn from its name
# so that both netlists get the same. A quarter of the patterns lean to 1 and
# a quarter to 0, so that conditions on many signals at once are met too.
# The new registers lean to 1 in three quarters, half of them where the rest
# is drawn evenly, so that states that need several new registers at once
# (a drain aged on both banks of a pair, say) come often beside every value
# of the rest, and to none in the other quarter.
proc eco_leaf_value {name {fresh 0}} {
  set state 1469598103934665603
  set name "$::eco::seed $name"
  foreach code [scan $name [string repeat %c [string length $name]]] {
    set state [expr {(($state ^ $code) * 1099511628211) & 0xffffffffffffffff}]
  }
  set value 0
  for {set word 0} {$word < $::eco::patterns / 64} {incr word} {
    set draws {}
    foreach draw {1 2 3} {
      set state [expr {$state ^ ($state >> 12)}]
      set state [expr {$state ^ (($state << 25) & 0xffffffffffffffff)}]
      set state [expr {$state ^ ($state >> 27)}]
      lappend draws [expr {($state * 2685821657736338717) & 0xffffffffffffffff}]
    }
    lassign $draws first second third
    switch [expr {$fresh ? ($word % 4 == 0 ? 2 : 1) : $word % 4}] {
      0 {
        set bits [expr {$first & $second & $third}]
      }
      1 {
        set bits [expr {$first | $second | $third}]
      }
      default {
        set bits $first
      }
    }
    set value [expr {($value << 64) | $bits}]
  }
  return $value
}

# Whether a net of the new netlist depends on a register that the old one
# lacks. Such a net never matches an old one, however rarely it differs.
proc eco_fresh {net} {
  if {[info exists ::eco::fresh($net)]} {
    return $::eco::fresh($net)
  }
  set fresh 0
  if {[info exists ::eco::driver(new,$net)]} {
    lassign $::eco::driver(new,$net) kind name
    if {$kind eq "alias"} {
      set fresh [eco_fresh $name]
    } elseif {$kind eq "cell"} {
      if {[eco_kind $::eco::master(new,$name)] eq "leaf"} {
        set fresh [dict exists $::eco::fresh_leaves $name]
      } else {
        foreach {input input_net} $::eco::inputs(new,$name) {
          if {[eco_fresh $input_net]} {
            set fresh 1
            break
          }
        }
      }
    }
  }
  set ::eco::fresh($net) $fresh
  return $fresh
}

# A flat netlist as synthesis writes it, under a tag. Each net gets its
# driver, each instance its master and inputs, and every input of a leaf cell
# but its clock, and every output port, is an endpoint.
proc eco_read_netlist {tag path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set ::eco::endpoints($tag) {}
  set ::eco::cell_list($tag) {}

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction high low names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        set bits [list $name]
        if {$high ne ""} {
          set bits {}
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
        }
        foreach bit $bits {
          if {$direction eq "input"} {
            set ::eco::driver($tag,$bit) [list port $bit]
          } else {
            lappend ::eco::endpoints($tag) [list port $bit {} $bit]
            set ::eco::output_port($tag,$bit) 1
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
      set source [string trimleft $source \\]
      set ::eco::driver($tag,[string trimleft $target \\]) [list alias $source]
      lappend ::eco::aliases($tag,$source) [string trimleft $target \\]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module wire reg} || [string trim $body] eq ""} {
      continue
    }
    set name [string range $name [expr {[string index $name 0] eq "\\"}] end]
    set ::eco::master($tag,$name) $master
    set ::eco::inputs($tag,$name) {}
    lappend ::eco::cell_list($tag) $name
    set leaf [expr {[eco_kind $master] eq "leaf"}]

    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {$value eq ""} {
        continue
      }
      if {[string index $value 0] eq "\{"} {
        set bits [split [string trim $value "\{\} "] ","]
        set index [llength $bits]
        set connections {}
        foreach bit $bits {
          lappend connections "$pin\[[incr index -1]\]" [string trim $bit]
        }
      } else {
        set connections [list $pin $value]
      }
      foreach {bit_pin net} $connections {
        set net [string trim [string trimleft $net \\]]
        if {[regexp {^1'b([01])$} $net -> constant]} {
          set ::eco::driver($tag,$net) [list constant $constant]
        }
        lassign [eco_pin_direction $master $bit_pin] direction clock
        if {$direction eq "OUTPUT"} {
          set ::eco::driver($tag,$net) [list cell $name $bit_pin]
          lappend ::eco::outputs($tag,$name) $bit_pin $net
        } else {
          lappend ::eco::inputs($tag,$name) $bit_pin $net
          lappend ::eco::loads($tag,$net) $name $bit_pin
          if {$leaf && !$clock} {
            lappend ::eco::endpoints($tag) [list cell $name $bit_pin $net]
          }
        }
      }
    }
  }
  return [llength $::eco::cell_list($tag)]
}

# What a net computes, as its values over the patterns. Buffers pass their
# input's values on. Every net that a gate, register, port or macro drives
# is filed under its values, so that nets computing the same can be found.
proc eco_value {tag net} {
  set key $tag,$net
  if {[info exists ::eco::value($key)]} {
    return $::eco::value($key)
  }
  if {![info exists ::eco::driver($key)]} {
    set value [eco_leaf_value "open $tag $net"]
  } else {
    lassign $::eco::driver($key) kind name pin
    switch $kind {
      alias {
        set value [eco_value $tag $name]
        set ::eco::value($key) $value
        return $value
      }
      port {
        if {[dict exists $::eco::held $name]} {
          set value [expr {[dict get $::eco::held $name] ? $::eco::mask : 0}]
        } else {
          set value [eco_leaf_value "port $name"]
        }
      }
      constant {
        set value [expr {$name ? $::eco::mask : 0}]
      }
      cell {
        set master $::eco::master($tag,$name)
        switch [eco_kind $master] {
          leaf {
            set value [eco_leaf_value "leaf $name $pin" [dict exists $::eco::fresh_leaves $name]]
          }
          buffer {
            set value [eco_value $tag [lindex $::eco::inputs($tag,$name) 1]]
            set ::eco::value($key) $value
            return $value
          }
          default {
            set values {}
            foreach {input input_net} $::eco::inputs($tag,$name) {
              dict set values $input [eco_value $tag $input_net]
            }
            set tree [lindex [eco_function $master $pin] 1]
            if {$tree eq {}} {
              error "eco: no function for $master/$pin"
            }
            set value [eco_evaluate $tree $values]
          }
        }
      }
    }
  }
  set ::eco::value($key) $value
  lappend ::eco::carriers($tag,[expr {$value % 2305843009213693951}]) $net
  return $value
}

# The first net of a netlist that computes these values, or nothing. Values
# that are almost constant over the patterns match too easily, so they match
# nothing. A new net that depends on a new register matches no old one, and
# an old net behind a moved one is not taken, which could close a loop.
proc eco_carrier {tag value} {
  if {![eco_informative $value]} {
    return {}
  }
  set key $tag,[expr {$value % 2305843009213693951}]
  if {[info exists ::eco::carriers($key)]} {
    foreach net $::eco::carriers($key) {
      if {$::eco::value($tag,$net) != $value} {
        continue
      }
      if {$tag eq "old" ? ![info exists ::eco::downstream($net)] : ![eco_fresh $net]} {
        return $net
      }
    }
  }
  return {}
}

proc eco_informative {value} {
  set ones [string length [string map {0 {}} [format %llb $value]]]
  return [expr {min($ones, $::eco::patterns - $ones) >= $::eco::patterns / 64}]
}

# The driver of a net in a netlist, through buffers
proc eco_netlist_source {tag net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {![info exists ::eco::driver($tag,$net)]} {
      return {}
    }
    set driver $::eco::driver($tag,$net)
    lassign $driver kind name
    if {$kind eq "alias"} {
      set net $name
      continue
    }
    if {$kind ne "cell" || [eco_kind $::eco::master($tag,$name)] ne "buffer"} {
      return $driver
    }
    set net [lindex $::eco::inputs($tag,$name) 1]
  }
  return {}
}

# Every net of both netlists gets its values, and the endpoints of the new
# netlist that compute something new, or that the old one lacks, are
# returned with the net that each had in the old one
proc eco_changed_endpoints {} {
  if {!$::eco::by_value} {
    set ::eco::fresh_leaves [dict create]
    foreach name $::eco::cell_list(new) {
      if {[eco_kind $::eco::master(new,$name)] eq "leaf" && ![info exists ::eco::master(old,$name)]} {
        dict set ::eco::fresh_leaves $name 1
      }
    }
  }
  foreach tag {old new} {
    foreach key [array names ::eco::driver $tag,*] {
      eco_value $tag [string range $key [string length $tag,] end]
    }
  }
  foreach endpoint $::eco::endpoints(old) {
    lassign $endpoint kind name pin net
    set old_net($name/$pin) $net
  }
  set changed {}
  foreach endpoint $::eco::endpoints(new) {
    lassign $endpoint kind name pin net
    if {$kind eq "port" && [eco_inserted_port $name]} {
      continue
    }
    if {![info exists old_net($name/$pin)]} {
      lappend changed [list {*}$endpoint {}]
    } elseif {(!$::eco::by_value && [eco_fresh $net]) || [eco_value new $net] != [eco_value old $old_net($name/$pin)]} {
      lappend changed [list {*}$endpoint $old_net($name/$pin)]
    }
  }
  return $changed
}

# Ports that scan added or rewired, which functional logic never reads
proc eco_inserted_port {name} {
  foreach pattern $::eco::inserted_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Everything known of a netlist, and all values of the new one, so that they
# can be read and simulated again, on other patterns
proc eco_forget {tag} {
  foreach name {driver master inputs outputs loads aliases output_port value carriers level} {
    array unset ::eco::$name $tag,*
  }
  array unset ::eco::value new,*
  array unset ::eco::carriers new,*
  set ::eco::endpoints($tag) {}
  set ::eco::cell_list($tag) {}
}

# Endpoints of the new netlist that a netlist read under another tag, the
# edited database's, computes otherwise or lacks
proc eco_differing_endpoints {tag} {
  foreach key [array names ::eco::driver $tag,*] {
    eco_value $tag [string range $key [string length $tag,] end]
  }
  foreach endpoint $::eco::endpoints($tag) {
    lassign $endpoint kind name pin net
    set net_of($name/$pin) $net
  }
  set differing {}
  foreach endpoint $::eco::endpoints(new) {
    lassign $endpoint kind name pin net
    if {$kind eq "port" && [eco_inserted_port $name]} {
      continue
    }
    if {![info exists net_of($name/$pin)] || [eco_value new $net] != [eco_value $tag $net_of($name/$pin)]} {
      lappend differing $name/$pin
    }
  }
  return $differing
}

# Registers and macros of the old netlist that the new one lacks
proc eco_removed_leaves {} {
  set removed {}
  foreach name $::eco::cell_list(old) {
    if {[eco_kind $::eco::master(old,$name)] eq "leaf" && ![info exists ::eco::master(new,$name)]} {
      lappend removed $name
    }
  }
  return $removed
}

# Database side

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

# The database net that carries a net of the new netlist: an old net that
# computes the same where the database still has its driver, else copies of
# the new gates, built from their inputs up
proc eco_build {net room} {
  set value [eco_value new $net]
  set source [eco_netlist_source new $net]
  set key [expr {$value % 2305843009213693951}],$source,$::eco::exact
  if {[info exists ::eco::built($key)]} {
    return $::eco::built($key)
  }
  set db_net NULL
  set carrier [expr {[eco_fresh $net] || $::eco::exact ? "" : [eco_carrier old $value]}]
  if {$carrier ne ""} {
    set db_net [eco_db_net [eco_netlist_source old $carrier]]
  }
  if {$db_net eq "NULL"} {
    lassign $source kind name pin
    if {$kind eq "constant"} {
      set inst [eco_new_cell [expr {$name ? $::eco_tie_high : $::eco_tie_low}] $room]
      set db_net [odb::dbNet_create [ord::get_db_block] eco_net_[incr ::eco::cells]]
      [eco_signal_output $inst] connect $db_net
    } elseif {$kind eq "cell" && [eco_kind $::eco::master(new,$name)] ne "leaf"} {
      if {![info exists ::eco::copy($name)]} {
        set inst [eco_new_cell $::eco::master(new,$name) $room]
        set ::eco::copy($name) $inst
        foreach {input input_net} $::eco::inputs(new,$name) {
          [$inst findITerm $input] connect [eco_build $input_net $room]
        }
      }
      set iterm [$::eco::copy($name) findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] eco_net_[incr ::eco::cells]]
      }
      set db_net [$iterm getNet]
    } else {
      set db_net [eco_db_net $source]
    }
    if {$db_net eq "NULL"} {
      error "eco: the database has no driver for $source"
    }
  }
  lappend ::eco::touched $db_net
  set ::eco::built($key) $db_net
  set ::eco::origin([$db_net getName]) $net
  return $db_net
}

# Depth of a net from the registers, ports and macros
proc eco_level {tag net} {
  if {[info exists ::eco::level($tag,$net)]} {
    return $::eco::level($tag,$net)
  }
  set level 0
  if {[info exists ::eco::driver($tag,$net)]} {
    lassign $::eco::driver($tag,$net) kind name
    if {$kind eq "alias"} {
      set level [eco_level $tag $name]
    } elseif {$kind eq "cell" && [eco_kind $::eco::master($tag,$name)] ne "leaf"} {
      foreach {input input_net} $::eco::inputs($tag,$name) {
        set level [expr {max($level, [eco_level $tag $input_net] + 1)}]
      }
    }
  }
  set ::eco::level($tag,$net) $level
  return $level
}

proc eco_ones {value} {
  string length [string map {0 {}} [format %llb $value]]
}

# The old netlist's nets behind a set of endpoints, through its gates
proc eco_old_cone {endpoints} {
  set cone {}
  set pending {}
  foreach endpoint $endpoints {
    lassign $endpoint kind name pin net
    lappend pending $net
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $cone $net]} {
      continue
    }
    dict set cone $net 1
    if {![info exists ::eco::driver(old,$net)]} {
      continue
    }
    lassign $::eco::driver(old,$net) kind name
    if {$kind eq "alias"} {
      lappend pending $name
    } elseif {$kind eq "cell" && [eco_kind $::eco::master(old,$name)] ne "leaf"} {
      foreach {input input_net} $::eco::inputs(old,$name) {
        lappend pending $input_net
      }
    }
  }
  return [dict keys $cone]
}

# The old netlist simulated again with the loads of one net seeing other
# values, and any earlier moves kept. Returns the changed values of nets and
# of the endpoints that the change reaches.
proc eco_masked {value mask} {
  expr {$mask eq "" ? $value : $value & $mask}
}

proc eco_resimulate {moved_net moved_value {mask ""}} {
  set seen [dict create $moved_net [eco_masked $moved_value $mask]]
  set gates {}
  set endpoints {}
  set pending [list $moved_net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {[info exists ::eco::output_port(old,$net)]} {
      lappend endpoints [list port $net]
    }
    foreach {name pin} [expr {[info exists ::eco::loads(old,$net)] ? $::eco::loads(old,$net) : {}}] {
      set master $::eco::master(old,$name)
      if {[eco_kind $master] eq "leaf"} {
        lappend endpoints [list $name $pin]
        continue
      }
      foreach {output_pin output_net} [eco_outputs old $name] {
        dict set gates $output_net [list $name $output_pin]
        lappend pending $output_net
      }
    }
    foreach alias [expr {[info exists ::eco::aliases(old,$net)] ? $::eco::aliases(old,$net) : {}}] {
      dict set gates $alias [list alias $net]
      lappend pending $alias
    }
  }

  set order {}
  dict for {net gate} $gates {
    lappend order [list [eco_level old $net] $net $gate]
  }
  set values [dict create]
  foreach item [lsort -integer -index 0 $order] {
    lassign $item level net gate
    lassign $gate name pin
    if {$name eq "alias"} {
      set value [eco_seen_value $pin $seen $values $mask]
      if {$value != [eco_masked $::eco::value(old,$net) $mask]} {
        dict set values $net $value
      }
      continue
    }
    set master $::eco::master(old,$name)
    set inputs {}
    foreach {input input_net} $::eco::inputs(old,$name) {
      dict set inputs $input [eco_seen_value $input_net $seen $values $mask]
    }
    if {[eco_kind $master] eq "buffer"} {
      set value [lindex [dict values $inputs] 0]
    } else {
      set value [eco_evaluate [lindex [eco_function $master $pin] 1] $inputs]
    }
    if {$value != [eco_masked $::eco::value(old,$net) $mask]} {
      dict set values $net $value
    }
  }

  set reached {}
  foreach endpoint [lsort -unique $endpoints] {
    lassign $endpoint name pin
    if {$name eq "port"} {
      dict set reached port/$pin [eco_seen_value $pin $seen $values $mask]
      continue
    }
    foreach {input input_net} $::eco::inputs(old,$name) {
      if {$input eq $pin} {
        dict set reached $name/$pin [eco_seen_value $input_net $seen $values $mask]
      }
    }
  }
  return [list $values $reached [dict keys $visited]]
}

# The value that the loads of an old net see, with the moves made so far,
# on the patterns that the mask keeps
proc eco_seen_value {net seen values {mask ""}} {
  if {[dict exists $seen $net]} {
    return [dict get $seen $net]
  }
  if {[info exists ::eco::moved($net)]} {
    return [eco_masked $::eco::moved($net) $mask]
  }
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  return [eco_masked $::eco::value(old,$net) $mask]
}

proc eco_outputs {tag name} {
  if {![info exists ::eco::outputs($tag,$name)]} {
    return {}
  }
  return $::eco::outputs($tag,$name)
}

# Moves of old nets' loads onto new nets that make changed endpoints right.
# New nets that depend on new registers are tried from the registers on,
# each against the old nets nearest in value behind the endpoints still
# wrong, and a move is kept only where it mends endpoints and spoils none.
proc eco_find_moves {changed} {
  foreach endpoint $changed {
    lassign $endpoint kind name pin net old_net
    if {$old_net ne ""} {
      set key [expr {$kind eq "port" ? "port/$name" : "$name/$pin"}]
      dict set wrong $key [eco_value new $net]
      set wanted($key) [eco_value new $net]
      lappend pending_endpoints [list $kind $name $pin $old_net]
    }
  }
  if {![info exists wrong]} {
    return {}
  }
  foreach endpoint $::eco::endpoints(old) {
    lassign $endpoint kind name pin net
    set key [expr {$kind eq "port" ? "port/$name" : "$name/$pin"}]
    if {![info exists wanted($key)]} {
      set wanted($key) [eco_value old $net]
    }
  }
  set candidates [eco_old_cone $pending_endpoints]

  set fresh_nets {}
  foreach key [array names ::eco::driver new,*] {
    set net [string range $key 4 end]
    lassign $::eco::driver($key) kind name
    if {$kind eq "cell" && [eco_kind $::eco::master(new,$name)] in {gate inverter} && [eco_fresh $net]} {
      lappend fresh_nets [list [eco_level new $net] $net]
    }
  }

  set moves {}
  foreach item [lsort -integer -index 0 $fresh_nets] {
    if {[dict size $wrong] == 0} {
      break
    }
    set net [lindex $item 1]
    set value [eco_value new $net]
    set nearest {}
    set sample [expr {$value & $::eco::sample_mask}]
    foreach candidate $candidates {
      if {[info exists ::eco::moved($candidate)]} {
        continue
      }
      set other $::eco::value(old,$candidate)
      if {[eco_ones [expr {($other & $::eco::sample_mask) ^ $sample}]] > 128} {
        continue
      }
      lappend nearest [list [eco_ones [expr {$value ^ $other}]] $candidate]
    }
    foreach pick [lrange [lsort -integer -index 0 $nearest] 0 $::eco::tries-1] {
      lassign $pick distance candidate
      if {$distance == 0 || $distance > $::eco::patterns / 8} {
        continue
      }
      # A move that spoils an endpoint on the first patterns is not tried on
      # all of them.
      set full_mask $::eco::mask
      set ::eco::mask $::eco::trial_mask
      lassign [eco_resimulate $candidate $value $::eco::trial_mask] - trial_reached -
      set ::eco::mask $full_mask
      set spoiled 0
      dict for {endpoint endpoint_value} $trial_reached {
        if {![dict exists $wrong $endpoint] && $endpoint_value != ($wanted($endpoint) & $::eco::trial_mask)} {
          set spoiled 1
          break
        }
      }
      if {$spoiled} {
        continue
      }
      lassign [eco_resimulate $candidate $value] values reached visited
      set mended 0
      set spoiled 0
      dict for {endpoint endpoint_value} $reached {
        set right [expr {$endpoint_value == $wanted($endpoint)}]
        if {[dict exists $wrong $endpoint]} {
          incr mended $right
        } else {
          incr spoiled [expr {!$right}]
        }
      }
      if {$mended == 0 || $spoiled > 0} {
        continue
      }
      set ::eco::moved($candidate) $value
      dict for {changed_net changed_value} $values {
        set ::eco::value(old,$changed_net) $changed_value
      }
      foreach visited_net $visited {
        set ::eco::downstream($visited_net) 1
      }
      dict for {endpoint endpoint_value} $reached {
        if {$endpoint_value == $wanted($endpoint)} {
          dict unset wrong $endpoint
        }
      }
      lappend moves $candidate $net
      break
    }
  }
  return [list $moves [dict keys $wrong]]
}

# Gives the loads of the database net that an old net stands for the new
# net's signal. Where the old net's gate has the function of the new one's
# and feeds no cell of the ECO, its inputs are mended in place. Else its loads
# move onto the database net built for the new one, and cells of the ECO keep
# their inputs. Returns what was done.
proc eco_move_loads {old_net new_net room} {
  set net $old_net
  while {[lindex $::eco::driver(old,$net) 0] eq "alias"} {
    set net [lindex $::eco::driver(old,$net) 1]
  }
  set source [eco_db_net $::eco::driver(old,$net)]
  if {$source eq "NULL"} {
    error "eco: the database has no net for $old_net"
  }
  foreach port [$source getBTerms] {
    error "eco: $old_net drives port [$port getName] directly"
  }
  set driver [eco_net_driver $source]
  lassign [eco_netlist_source new $new_net] kind name pin
  set in_place [expr {$driver ne "NULL" && $kind eq "cell"}]
  if {$in_place} {
    set inst [$driver getInst]
    set master $::eco::master(new,$name)
    set outputs 0
    foreach iterm [$inst getITerms] {
      incr outputs [$iterm isOutputSignal]
    }
    set in_place [expr {$outputs == 1 && ![$inst isDoNotTouch] && [[$driver getMTerm] getName] eq $pin
      && [eco_kind $master] in {gate inverter}
      && [lindex [eco_function $master $pin] 0] eq [lindex [eco_function [[$inst getMaster] getName] $pin] 0]}]
  }
  if {$in_place} {
    foreach iterm [$source getITerms] {
      if {[info exists ::eco::cell_room([$iterm getInst])]} {
        set in_place 0
      }
    }
  }
  set ::eco::downstream($old_net) 1
  if {$in_place} {
    foreach key [array names ::eco::built] {
      if {$::eco::built($key) eq $source} {
        unset ::eco::built($key)
      }
    }
    foreach {input input_net} $::eco::inputs(new,$name) {
      eco_reconnect [$inst findITerm $input] [eco_build $input_net $room]
    }
    lappend ::eco::touched $source
    return "inputs of [$inst getName] mended"
  }
  set target [eco_build $new_net $room]
  set moved 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [info exists ::eco::cell_room([$iterm getInst])]} {
      continue
    }
    eco_reconnect $iterm $target
    incr moved
  }
  return "$moved loads moved onto new logic"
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
    # a copied gate that goes is copied again if it is needed later
    foreach {name copy} [array get ::eco::copy] {
      if {$copy eq $inst} {
        unset ::eco::copy($name)
      }
    }
    foreach {key built} [array get ::eco::built] {
      if {$built in $outputs} {
        unset ::eco::built($key)
      }
    }
    odb::dbInst_destroy $inst
    foreach output_net $outputs {
      set ::eco::gone($output_net) 1
      odb::dbNet_destroy $output_net
    }
  }
  return $removed
}
