set flow_dir [file dirname [file normalize [info script]]]

if { [file exists $flow_dir/scan_swap.tcl] } {
  source $flow_dir/scan_swap.tcl
}

source $flow_dir/floorplan_step.tcl
floorplan_step macros
