# Abstract views of a level: LEF and one corner's Liberty, from $stage
source [file dirname [info script]]/corners.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session. With several corners loaded, every view takes the
# slow corner's clock-to-output, which would hide hold misses a level up.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [flow_corner_libraries $corner] {
  read_liberty $lib
}
read_db $build/$stage.odb

# A driving cell on the clock port would be counted into every arc of the
# view, so the constraints are read without the neighbours' drivers.
set ::omit_input_drivers 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# the routed stage's extracted parasitics, else estimates from placement
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $design at $corner from $stage"

# The outline is the same in every corner's session, so the slow one writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
