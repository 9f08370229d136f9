source [file dirname [file normalize [info script]]]/floorplan_step.tcl

if { ![env_var_exists_and_non_empty CORE_AREA] } {
  floorplan_step outline
}
