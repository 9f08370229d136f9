set ::floorplan_generator [file join [file dirname [file normalize [info script]]] floorplan.py]

proc floorplan_step { step } {
  set snapshot $::env(OBJECTS_DIR)/floorplan_$step.odb
  set script $::env(OBJECTS_DIR)/floorplan_$step.tcl
  write_db $snapshot
  exec openroad -python -exit -no_splash $::floorplan_generator $step $snapshot $script \
    >@ stdout 2>@ stderr
  source $script
}
