# The top's stages from the clock tree on read the shared slow and fast corners
source [file dirname [info script]]/../lib/corners.tcl

proc top_read_libraries {} {
  flow_read_corners
}
