# Slow and fast corners in one session, for the stages from the clock tree on

# A level's libraries at another corner. Every library named for SS, the
# slice's views among them, has a twin at each corner. A library without one
# (the macros' typical view) serves every corner under the constraints' 10%
# macro derate.
proc flow_corner_libraries {corner} {
  set libraries {}
  foreach lib $::slow_libs {
    lappend libraries [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $lib]
  }
  return $libraries
}

# Setup is repaired at the slow corner and hold at the fast one, and both
# corners are timed both ways.
proc flow_read_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach slow $::slow_libs fast [flow_corner_libraries FF] {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
  }
}

# Worst setup and hold slack at each corner
proc flow_report_corners {stage} {
  set report $::build/reports/$stage.corners.rpt
  file delete $report
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "%s: %s corner, setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end >> $report
  }
}
