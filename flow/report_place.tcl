source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt

# summary
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts [format "place: cells %d, SLVT %.1f%%, cell area %.0f um2, core %.1f x %.1f um" \
  $cells [expr { 100.0 * $slvt / $cells }] $area \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/place_hold.rpt
puts "place: paths in $report"
