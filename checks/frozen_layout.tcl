# What an ECO must leave as it was: the clock tree's cells, their places and
# connections, the macros and the power grid, with at most a set number of
# cells added or moved. Each run writes a print of its database. Given the
# print of the start database, it compares the two.
set database $::env(FROZEN_DB)
set print_file $::env(FROZEN_PRINT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc give_up {message} {
  puts "CHECK frozen_layout FAIL $message"
  exit 2
}

if {![file readable $database]} {
  give_up "no database at $database"
}
if {[catch {read_db $database} message]} {
  give_up "the database can't be read: $message"
}
if {[info exists ::env(FROZEN_EDIT)] && $::env(FROZEN_EDIT) ne ""} {
  source $::env(FROZEN_EDIT)
}
set block [ord::get_db_block]

proc place_of {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# cells, fill aside
set print {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  lappend print [list cell $name [$master getName] {*}[lrange [place_of $inst] 0 2]]
  if {[$master isBlock]} {
    lappend print [list macro $name [$master getName] {*}[place_of $inst]]
  }

  # A clock tree cell drives a clock net. Its inputs on clock nets are kept
  # too, so that the tree's structure is compared and not its cells alone.
  set clock 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set clock 1
    } else {
      lappend inputs [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  if {$clock} {
    lappend print [list clock $name [$master getName] {*}[place_of $inst] {*}[lsort $inputs]]
  }
}

# every shape and via of the supply nets
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        set layer via:$via
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend print [list grid [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    }
  }
}

set print [lsort $print]
set channel [open $print_file w]
puts $channel [join $print \n]
close $channel
puts "frozen: [llength $print] items of $database in $print_file"

if {![info exists ::env(FROZEN_START)] || $::env(FROZEN_START) eq ""} {
  exit 0
}
if {![file readable $::env(FROZEN_START)]} {
  give_up "no start print at $::env(FROZEN_START)"
}
set channel [open $::env(FROZEN_START)]
set start [split [string trim [read $channel]] \n]
close $channel

# items by kind and name, for both prints
foreach {side items} [list start $start final $print] {
  foreach item $items {
    set kind [lindex $item 0]
    if {$kind eq "grid"} {
      dict set grid($side) $item 1
    } else {
      dict set items_of($side,$kind) [lindex $item 1] [lrange $item 2 end]
    }
  }
}
foreach kind {cell macro clock} {
  foreach side {start final} {
    if {![info exists items_of($side,$kind)]} {
      set items_of($side,$kind) {}
    }
  }
}
foreach side {start final} {
  if {![info exists grid($side)]} {
    set grid($side) {}
  }
}

set failed 0
proc verdict {name pass text} {
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $text"
  if {!$pass} {
    set ::failed 1
  }
}

# Cells added or moved, against the bound
set added 0
set moved 0
set resized 0
set removed 0
dict for {name now} $items_of(final,cell) {
  if {![dict exists $items_of(start,cell) $name]} {
    incr added
    continue
  }
  set before [dict get $items_of(start,cell) $name]
  incr resized [expr {[lindex $before 0] ne [lindex $now 0]}]
  incr moved [expr {[lrange $before 1 end] ne [lrange $now 1 end]}]
}
dict for {name before} $items_of(start,cell) {
  incr removed [expr {![dict exists $items_of(final,cell) $name]}]
}
set limit $::env(FROZEN_CHANGES_MAX)
verdict frozen_cells [expr {$added + $moved <= $limit}] \
  "[expr {$added + $moved}] cells added or moved, at most $limit ($added added, $moved moved, $resized resized, $removed removed)"

# Clock tree, macros: every start item unchanged, and no new one
foreach {kind name} {clock frozen_clock_tree macro frozen_macros} {
  set changes {}
  dict for {item before} $items_of(start,$kind) {
    if {![dict exists $items_of(final,$kind) $item]} {
      lappend changes "$item is gone"
    } elseif {[dict get $items_of(final,$kind) $item] ne $before} {
      lappend changes "$item was $before, is [dict get $items_of(final,$kind) $item]"
    }
  }
  dict for {item now} $items_of(final,$kind) {
    if {![dict exists $items_of(start,$kind) $item]} {
      lappend changes "$item is new"
    }
  }
  verdict $name [expr {[llength $changes] == 0}] \
    "[dict size $items_of(start,$kind)] cells, [llength $changes] changed[expr {[llength $changes] ? ", first: [lindex $changes 0]" : ""}]"
}

# Power grid: the same shapes and vias
set gone {}
set new {}
dict for {item -} $grid(start) {
  if {![dict exists $grid(final) $item]} {
    lappend gone $item
  }
}
dict for {item -} $grid(final) {
  if {![dict exists $grid(start) $item]} {
    lappend new $item
  }
}
verdict frozen_grid [expr {[llength $gone] + [llength $new] == 0}] \
  "[dict size $grid(start)] shapes, [llength $gone] gone, [llength $new] new[expr {[llength $gone] ? ", first gone: [lrange [lindex $gone 0] 1 end]" : ""}]"

exit $failed
