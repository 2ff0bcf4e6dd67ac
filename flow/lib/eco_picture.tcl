# Picture of the ECO: the slice's macros and the cells that the ECO added,
# drawn from the ECO's DEF and its changes report. All other standard cells
# are taken out of the loaded copy (nothing is written back), so that the
# added cells stand alone against the macros.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

set added [dict create]
set unescaped [dict create]
set report [open $::env(PICTURE_CHANGES)]
while {[gets $report line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    set name [lindex [split $line] 1]
    dict set added $name 1
    dict set unescaped [string map {\\ {}} $name] $name
  }
}
close $report
if {[dict size $added] == 0} {
  error "no added cell in $::env(PICTURE_CHANGES)"
}

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $added $name] || [dict exists $unescaped $name]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
if {$kept != [dict size $added]} {
  error "the report names [dict size $added] added cells, the DEF holds $kept of them"
}
puts "eco_picture: $kept added cells"

set options {}
foreach option {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock false}
                {Nets/Reset false} {Nets/Scan false}
                {Misc/Instances/Names false}} {
  lappend options -display_option $option
}
# PICTURE_ZOOM=1 draws only the box around the added cells, with a margin of 8 um.
set area {}
if {[info exists ::env(PICTURE_ZOOM)] && $::env(PICTURE_ZOOM)} {
  set dbu [$block getDbUnitsPerMicron]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set area [list -area [list [expr {$x0 / double($dbu) - 8}] [expr {$y0 / double($dbu) - 8}] \
                            [expr {$x1 / double($dbu) + 8}] [expr {$y1 / double($dbu) + 8}]]]
  puts "eco_picture: area [lindex $area 1]"
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$area {*}$options $::env(PICTURE)
