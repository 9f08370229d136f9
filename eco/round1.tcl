source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(ECO_FLOW_DIR)/swap_repair.tcl

# constraints at 800 MHz
# port delays count from the built tree, so the tree is declared before the
# constraints are read
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# clock tree and register files
# this round only swaps threshold flavours, which keeps every cell's place,
# footprint and pins and so every wire; the tree's buffers, inverters and
# gates keep their flavour too, so that the skew is that of the base
puts "eco round1: [swap_hold_clock_tree $block] clock tree cells held"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
  }
}

# threshold mix
proc slvt_share { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
      continue
    }
    incr cells
    if { $flavour eq "SL" } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

set slvt_cap 0.35
lassign [slvt_share $block] cells slvt
puts [format "eco round1: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr { 100.0 * $slvt / $cells }]]

# swaps
set start [swap_cell_masters $block]
swap_passes $block "eco round1" $::env(ECO_OUTPUT)_work 0

# SLVT cap
# the repair knows no share, so the SLVT cells beyond the cap go back to LVT,
# those with the most setup slack first
lassign [slvt_share $block] cells slvt
set excess [expr { $slvt - int($slvt_cap * $cells) }]
if { $excess > 0 } {
  set swaps {}
  foreach inst [$block getInsts] {
    set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if { [$inst isDoNotTouch] || ![regexp {_SL$} [[$inst getMaster] getName]] || $lvt eq "NULL" } {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr { min($slack, [get_property $pin slack_max]) }]
    }
    lappend swaps [list $slack $inst $lvt]
  }
  foreach swap [lrange [lsort -real -decreasing -index 0 $swaps] 0 [expr { $excess - 1 }]] {
    lassign $swap slack inst lvt
    $inst swapMaster $lvt
  }
  puts "eco round1: $excess SLVT cells back to LVT, to the cap"
  lassign [slvt_share $block] cells slvt
}
puts [format "eco round1: %d of %d cells are SLVT (%.1f%%) after repair" $slvt $cells [expr { 100.0 * $slvt / $cells }]]
if { $slvt > $slvt_cap * $cells } {
  error "eco round1: SLVT is over [expr { 100 * $slvt_cap }]% of the cells"
}
swap_check $block $start "eco round1"

write_db $::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(ECO_OUTPUT).sdc

# routed result
swap_extract routed $::env(ECO_OUTPUT)_work
file copy -force $::env(ECO_OUTPUT)_work/routed.spef $::env(ECO_OUTPUT).spef
swap_report "eco round1" routed
file delete -force $::env(ECO_OUTPUT)_work
