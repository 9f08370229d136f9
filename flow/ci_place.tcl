source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set failures {}

# constraints as the flow reads them; flow.mk scans the lines between the
# markers for names that matched nothing
puts "ci: constraints begin"
source $::env(FLOW_SDC_FILE)
puts "ci: constraints end"

# unconstrained endpoints
estimate_parasitics -placement
sta::with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
foreach pattern {{unconstrained endpoint} {unclocked register} {no clock}} {
  if { [regexp -nocase $pattern $setup_report] } {
    lappend failures "check_setup reports $pattern"
  }
}

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 12 } {
  lappend failures "[llength $macros] macros, not 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
         [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on a net, then the grid with the fixed cells
# alone, since the cells are not yet on rows after global placement
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL" } {
      incr floating
    }
  }
}
if { $floating } {
  lappend failures "$floating supply pins on no net"
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "ci: placement checks passed"
