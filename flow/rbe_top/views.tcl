# Top abstract views for the chip: LEF and one corner's Liberty
source [file dirname [info script]]/setup.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session, as for the slice: with several corners loaded, every
# view takes the slow corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_ rbe_slice_SS rbe_slice_$corner] $lib]
}
read_db $build/5_route.odb

set ::omit_input_drivers 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/5_route.spef

write_timing_model -library_name rbe_top_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $design at $corner"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
