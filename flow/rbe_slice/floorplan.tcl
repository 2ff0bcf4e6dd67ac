# Slice floorplan: outline, macros, pins, taps, grid and scan flops
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl

flow_read_libraries
read_verilog $netlist
link_design $design
flow_read_constraints

# scan twins are wider, so they count towards the outline
scan_swap_flops $scan_flop_map $scan_exclude

# Outline from the cell area at the target utilization, 3:2 with the tall
# side along the spine. Taps add about one cell in 25 um of row. Both sides
# round down, to stay inside the outline kept from the RTL freeze.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * 1.02 + $macro_area) / $target_utilization}]
set site_width 0.054
set row_height 0.270
set width [expr {floor(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set height [expr {floor($width * $aspect_ratio / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros stand upright in a north and a south row. A bank's two macros face
# each other across a channel that holds its read-modify-write logic, the
# west one mirrored so that its pins on the left edge turn east. North
# macros keep their read pins next to the band, south ones are flipped.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]
set channel [expr {($width - $pin_column_width - 4 * $macro_width - 2 * $macro_halo) / 2}]
if {$channel < 14.0 + 2 * $macro_halo} {
  error "floorplan: bank channels of $channel um are too narrow for tapped rows"
}
set pair_width [expr {2 * $macro_width + $channel}]

foreach inst $macros {
  if {![regexp $bank_pattern [$inst getName] -> bank]} {
    error "floorplan: macro [$inst getName] names no bank"
  }
  lappend bank_macros($bank) [$inst getName]
}
foreach bank [concat $north_banks $south_banks] {
  set pair [lsort $bank_macros($bank)]
  if {[llength $pair] != 2} {
    error "floorplan: bank $bank has [llength $pair] macros"
  }
  set column [expr {[lsearch $north_banks $bank] >= 0 ? [lsearch $north_banks $bank] : [lsearch $south_banks $bank]}]
  set west_x [expr {$pin_column_width + $column * ($pair_width + 2 * $macro_halo)}]
  set east_x [expr {$west_x + $macro_width + $channel}]
  # The macro pins sit on M4 at 0.012 um past a multiple of the 0.048 um
  # track pitch from the macro's lower edge. An upright macro therefore
  # stands on a multiple of the pitch and a flipped one half a pitch off it,
  # or the router finds no access to any pin.
  if {[lsearch $north_banks $bank] >= 0} {
    set y [expr {floor(($height - $macro_height) / $macro_track_pitch) * $macro_track_pitch}]
    set orientations {MY R0}
  } else {
    set y [expr {$macro_track_pitch / 2}]
    set orientations {R180 MX}
  }
  foreach name $pair x [list $west_x $east_x] orientation $orientations {
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# rows stay clear of the macros by the halo, which also keeps cells off them
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max(0.0, [$box xMin] / 1000.0 - $macro_halo)}]
  set y1 [expr {max(0.0, [$box yMin] / 1000.0 - $macro_halo)}]
  set x2 [expr {min($width, [$box xMax] / 1000.0 + $macro_halo)}]
  set y2 [expr {min($height, [$box yMax] / 1000.0 + $macro_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

# Every pin is on the west edge, which faces the spine. The beat channel
# sits above the middle of the band and the drain channel below it, with
# clock and reset between them, credit and scan above, done below.
set middle [expr {$height / 2}]
set reach [expr {$height / 2 - $macro_height / 2}]
set_io_pin_constraint -pin_names [get_ports $control_ports] -region left:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [get_ports $beat_ports] -region left:[expr {$middle + 2}]-[expr {$middle + $reach}]
set_io_pin_constraint -pin_names [get_ports $credit_ports] -region left:[expr {$middle + $reach}]-[expr {$middle + $reach + 2}]
set_io_pin_constraint -pin_names [get_ports $scan_ports] -region left:[expr {$middle + $reach + 2}]-[expr {$middle + $reach + 8}]
set_io_pin_constraint -pin_names [get_ports $drain_ports] -region left:[expr {$middle - $reach}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [get_ports $done_ports] -region left:[expr {$middle - $reach - 4}]-[expr {$middle - $reach}]
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

source [file dirname [info script]]/pdn.tcl

# scan inputs stay open until the chains are stitched
if {[flow_check_stage 2_floorplan 0 0] > 0} {
  error "floorplan: stage checks failed"
}
flow_save 2_floorplan
