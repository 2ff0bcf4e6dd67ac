# The engine's standard-cell power at full load and at idle against the
# specification's targets (section "Idle power"), top and four slices
# together, beside release 1.0's figures of both revisions

source [file join [file dirname [info script]] report_json.tcl]

if {[llength $argv] != 10} {
  puts stderr "usage: tclsh engine_power.tcl NAME REVISION BASELINE SLICE_FULL SLICE_IDLE TOP_FULL TOP_IDLE ENGINE_OUT OTHER_ENGINE REPORT"
  exit 2
}
lassign $argv name revision baseline_path slice_full slice_idle top_full top_idle engine_path other_path out_path
set slices 4
# Idle at most 15% of full load; release 1.1: full load at most 90% of the
# revision's release 1.0 figure, idle at most 2.5 mW (specification, "Idle power")
set ratio_limit 0.15
set full_share 0.90
set idle_limit_mw 2.5

# Standard-cell power in mW of one power run, after checking that it ran
# the expected bench run. Macros, the slices among them at the top, are left out.
proc cell_power {path run} {
  set report [report_read $path]
  set check [report_check $report $path power]
  # A stale row of the pending list fails the check without touching its figures.
  foreach item [dict get $check items] {
    if {![string match pending/* [dict get $item name]] && [dict get $item status] ne "pass"} {
      check_give_up "the power check of $path did not pass: [dict get $item name]"
    }
  }
  set measured ""
  foreach item [dict get $check items] {
    if {[dict get $item name] eq "total"} {
      regexp {mW on the run (.+), mode } [dict get $item text] -> measured
    }
  }
  if {![string match $run $measured]} {
    check_give_up "$path measured the run '$measured', not $run"
  }
  set total 0.0
  foreach group {clock sequential combinational} {
    set total [expr {$total + [report_figure $report $path ${group}_power_mw]}]
  }
  return $total
}

# Release 1.0's engine figures: lines "revision full_mw idle_mw" after comments
proc read_engine_lines {path} {
  set figures [dict create]
  if {[catch {open $path} channel]} {
    check_give_up "no engine figures at $path"
  }
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      check_give_up "unreadable line in $path: $line"
    }
    dict set figures [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $figures
}

set baseline [read_engine_lines $baseline_path]
foreach key {frozen eco} {
  if {![dict exists $baseline $key]} {
    check_give_up "$baseline_path gives no release 1.0 figures of the $key revision"
  }
}
if {![dict exists $baseline $revision]} {
  check_give_up "no revision $revision in $baseline_path"
}

set power [dict create]
foreach {key path run} [list \
    slice_full $slice_full {test=workload*} slice_idle $slice_idle test=idle \
    top_full $top_full {test=workload*} top_idle $top_idle test=idle] {
  dict set power $key [cell_power $path $run]
}
set full [expr {[dict get $power top_full] + $slices * [dict get $power slice_full]}]
set idle [expr {[dict get $power top_idle] + $slices * [dict get $power slice_idle]}]
if {$full <= 0} {
  check_give_up "full-load power is $full mW"
}
set ratio [expr {$idle / $full}]
set full_limit [expr {$full_share * [lindex [dict get $baseline $revision] 0]}]

set channel [open $engine_path w]
puts $channel [format "%s %.3f %.3f" $revision $full $idle]
close $channel

# the other revision's figures, where its check has run in this build folder
set other ""
if {[file exists $other_path]} {
  set other [read_engine_lines $other_path]
}

set channel [open $out_path w]
puts $channel "standard-cell power in mW at TT, macros left out, revision $revision"
puts $channel [format "%-24s %10s %10s" "" "full load" "idle"]
puts $channel [format "%-24s %10.3f %10.3f" "top" [dict get $power top_full] [dict get $power top_idle]]
puts $channel [format "%-24s %10.3f %10.3f" "slice" [dict get $power slice_full] [dict get $power slice_idle]]
puts $channel [format "%-24s %10.3f %10.3f" "top and $slices slices" $full $idle]
puts $channel [format "idle over full load %.2f%%" [expr {100 * $ratio}]]
puts $channel ""
puts $channel "engine, both revisions"
puts $channel [format "%-28s %10s %10s" "" "full load" "idle"]
foreach key {frozen eco} {
  lassign [dict get $baseline $key] base_full base_idle
  puts $channel [format "%-28s %10.3f %10.3f" "$key, release 1.0" $base_full $base_idle]
  puts $channel [format "%-28s %10.3f %10.3f" "$key, target" [expr {$full_share * $base_full}] $idle_limit_mw]
  if {$key eq $revision} {
    puts $channel [format "%-28s %10.3f %10.3f" "$key, this build" $full $idle]
  } elseif {$other ne "" && [dict exists $other $key]} {
    lassign [dict get $other $key] other_full other_idle
    puts $channel [format "%-28s %10.3f %10.3f" "$key, this build" $other_full $other_idle]
  } else {
    puts $channel [format "%-28s %10s %10s" "$key, this build" "not run" "not run"]
  }
}
puts $channel ""
foreach key {slice_full slice_idle top_full top_idle} path [list $slice_full $slice_idle $top_full $top_idle] {
  puts $channel "$key $path"
}
close $channel

set failed 0
foreach {check value limit unit} [list \
    ${name}_ratio [expr {100 * $ratio}] [expr {100 * $ratio_limit}] % \
    ${name}_full $full $full_limit mW \
    ${name}_idle $idle $idle_limit_mw mW] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CHECK %s %s %.2f%s %.2f%s" $check $verdict $value $unit $limit $unit]
}
exit $failed
