# Steps that every stage of every block repeats

proc flow_read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc flow_read_constraints {} {
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc flow_save {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc flow_report_timing {stage {parasitics placement}} {
  file mkdir $::build/reports
  estimate_parasitics -$parasitics
  set report $::build/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$stage: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  report_design_area
}

# The port or the driving cell behind a net, through buffers and pairs of
# inverters, which timing-driven placement puts on long nets
proc flow_buffered_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set name [[lindex $ports 0] getName]
      return [expr {$inverted ? "inverted $name" : $name}]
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
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return "[$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a chain of more than 32 buffers"
}

# Holds a stage to what every later stage relies on: each endpoint timed
# (once the scan chains are stitched), macros legal, every clock gate open in
# shift, and every supply pin on its net. Returns the number of faults found.
proc flow_check_stage {stage {timed 1} {legal 1}} {
  set faults {}
  file mkdir $::build/reports

  if {$timed} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::build/reports/$stage.setup.rpt
    set channel [open $::build/reports/$stage.setup.rpt]
    set text [read $channel]
    close $channel
    if {[string trim $text] ne ""} {
      lappend faults "constraints leave gaps, see reports/$stage.setup.rpt"
    }
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] leaves the core"
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  # Shift clocks every chain flop only if each clock gate's test enable is
  # scan_en, through buffers or pairs of inverters.
  if {[$block findBTerm scan_en] ne "NULL"} {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set source [flow_buffered_source [[$inst findITerm SE] getNet]]
      if {$source ne "scan_en"} {
        lappend faults "clock gate [$inst getName] takes its test enable from $source"
      }
    }
  }

  # cells touch the rails only once they stand on legal sites
  set grid_options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend faults "supply $net: $message"
    }
  }

  foreach fault $faults {
    puts "FAULT $stage: $fault"
  }
  return [llength $faults]
}

# Every port that switches meets a buffer of its own, not logic, which
# sign-off asks for. Repair at the earlier stages takes out port buffers that
# gain no time, so this runs on global routes, ahead of the last repair.
proc flow_buffer_ports {buffer} {
  set block [ord::get_db_block]
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ni {INPUT OUTPUT}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} {
        incr logic
      }
    }
    if {$logic > 0 || [llength [$net getITerms]] > 1} {
      insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
      incr buffered
    }
  }
  puts "ports: $buffered buffered"
  return $buffered
}

# Places a cell beside the driver of a net
proc flow_place_beside_driver {inst net} {
  set box [[[$net getFirstOutput] getInst] getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}
