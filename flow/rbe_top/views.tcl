# Top abstract views for the chip: LEF and one corner's Liberty
source [file dirname [info script]]/setup.tcl

# The ECO revision keeps the frozen top's routed database. Its views read
# that database, which VIEW_DATABASE names relative to this build folder,
# with the ECO slices' views, and are written to this build folder.
set stage 5_route
if {[info exists ::env(VIEW_DATABASE)]} {
  set stage $::env(VIEW_DATABASE)
}
source [file dirname [info script]]/../lib/views.tcl
