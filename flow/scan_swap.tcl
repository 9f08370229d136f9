set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops
# SDFHx* stores !(SE ? SI : D) on QN exactly as DFFHQNx* stores !D, so D, CLK and QN keep their nets
# and the function is unchanged while SE is low. Each swapped flop keeps its instance name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master]} {
    lappend kept [$inst getName]
    continue
  }
  if {[regexp {^(DFFHQx|DFFLQ|DFFLQN)[0-9]} $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan equivalent here"
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan_swap: no LEF for SDFHx${size}_ASAP7_75t_$flavour" }

  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH, [llength $kept] asynchronous-reset flops left out of scan"
foreach name $kept { puts "scan_swap:   not scanned $name" }
if {$swapped == 0} { error "scan_swap: no DFFHQN flop found" }
