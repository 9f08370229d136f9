# timing repair on the routed database
# The detailed routes load some weak drivers of long nets far more than their
# global routes did: r19 read +0.6 ps at global route and -83.6 ps, with 311
# slew misses, in the final report. This hook runs before the fill cells go
# in. It reads the extraction of the routed wires, repairs every cell off the
# clock tree, and routes again only the nets that it touched.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# clock tree
# the nets from the clock ports through buffers, inverters and clock gates, and
# those cells, are held; the registers and register files they reach stay free,
# since the repair fails on a net whose load it may not touch (RSZ-3006), and
# the register files keep their places
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set held 0
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [$net isDoNotTouch] } {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst isDoNotTouch]
         || ![regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    $inst setDoNotTouch 1
    incr held
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
puts "route repair: $held clock tree cells held"

# parasitics
# the nets that the repair changes are estimated from placement, and the
# extraction of the routed wires replaces the estimate on the rest, read once
# for each corner
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

proc route_repair_report { stage } {
  puts "route repair $stage:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

route_repair_report start

# start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins [$net getName] [$net getITermCount]
  }
}

# legalization
# only added and resized cells move, with the flow's padding
proc route_repair_legalize { block start } {
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { [dict exists $start $name] && [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]
         eq [regsub {_(SL|L|R)$} [lindex [dict get $start $name] 0] {}] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $name
    }
  }
  set_placement_padding -global -left 0 -right 0
  if { [llength $moving] } {
    set_placement_padding -instances $moving -left $::env(ROUTE_REPAIR_PADDING) \
      -right $::env(ROUTE_REPAIR_PADDING)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# repair
# The repair's routed test is turned off, so that the nets it changes are
# estimated from placement and the others keep the extraction. No incremental
# global route is open during the repair: in a new session it holds routes
# from the stored guides, and setup repair stopped with GRT-0703 on a net that
# an earlier move had changed (trial r19c). Setup keeps 5 ps for the
# difference between this extraction and sign-off's.
rename design_is_routed design_is_routed_tool
proc design_is_routed { args } {
  return 0
}
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_buffer_percent 2 \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -max_buffer_percent 2 \
  -skip_pin_swap -skip_gate_cloning -verbose
route_repair_legalize $block $start
rename design_is_routed {}
rename design_is_routed_tool design_is_routed
route_repair_report repaired

# nets to route again
# a threshold swap keeps its pins and its wires
set added 0
set changed 0
set swapped 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  if { ![dict exists $start $name] } {
    incr added
  } else {
    lassign [dict get $start $name] was location orient
    if { $location eq [$inst getLocation] && $orient eq [$inst getOrient]
         && [regsub {_(SL|L|R)$} $was {}] eq [regsub {_(SL|L|R)$} $master {}] } {
      if { $was ne $master } {
        incr swapped
      }
      continue
    }
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] != [$net getITermCount]) } {
    dict set touched $name $net
  }
}
# the incremental route takes the nets whose pins are reconnected after it opens
global_route -start_incremental
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "route repair: $added cells added, $changed resized or moved, $swapped threshold swaps,\
  [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_repair_congestion.rpt

# detailed route
# The router can stop with DRT-1231, a pin without an access point, on a net
# that the repair did not touch. The wires of that pin's net are destroyed and
# the route is run again.
proc route_repair_detail { block } {
  set arguments [list -output_drc $::env(REPORTS_DIR)/route_repair_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$arguments } message] } {
      return
    }
    if { $attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin] } {
      error $message
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      error $message
    }
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    puts "route repair: DRT-1231 on $pin, the wires of [$net getName] are destroyed"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

route_repair_detail $block
set antenna_rounds 0
while { $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } {
  repair_antennas
  route_repair_detail $block
  incr antenna_rounds
}
if { ![design_is_routed] } {
  error "route repair: the design has unrouted nets"
}
