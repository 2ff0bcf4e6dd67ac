# Top abstract views for the chip: LEF and one corner's Liberty
source [file dirname [info script]]/setup.tcl

set stage 5_route
source [file dirname [info script]]/../lib/views.tcl
