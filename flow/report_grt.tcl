# functional timing of the globally routed database, one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
set reports $::env(REPORT_DIR)

read_db $::env(REPORT_ODB)
foreach vt {L R SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                 SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_${corner_name}_nldm] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
source $platform/setRC.tcl

set ::clock_tree_built 1
source $::env(REPORT_SDC)

# wires from the global routes; without them the figures would be placement estimates
if { ![grt::have_routes] } {
  error "report_grt: the database holds no global routes"
}
estimate_parasitics -global_routing

puts "report_grt $corner:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/grt_${corner}_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/grt_${corner}_setup.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -slack_max 0 -format end > $reports/grt_${corner}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/grt_${corner}_hold.rpt
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 \
  -slack_max 0 -format end > $reports/grt_${corner}_hold_endpoints.rpt
puts "report_grt $corner: paths in $reports"
