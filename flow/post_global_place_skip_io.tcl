# chains are stitched by location; the stitcher places the cells itself while
# the pins, fixed by the floorplan, keep the flow from doing so
set flow_dir [file dirname [file normalize [info script]]]
if { [file exists $flow_dir/scan_stitch.tcl] } {
  source $flow_dir/scan_stitch.tcl
}
