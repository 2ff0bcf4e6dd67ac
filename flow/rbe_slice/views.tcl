# Slice abstract views for the top: LEF and one corner's Liberty
source [file dirname [info script]]/setup.tcl

set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_route"}]
source [file dirname [info script]]/../lib/views.tcl
