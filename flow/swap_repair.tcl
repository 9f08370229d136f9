# threshold swaps on a routed database
# A swap keeps the cell's footprint and pins, so no cell moves and no wire is
# routed again. The repair estimates the nets around the cells it swaps from
# placement, so each pass starts from a new extraction of the routed wires,
# made in a session of its own so that this database carries no extracted
# networks when it is written.
set ::swap_dir [file dirname [file normalize [info script]]]

# the buffers, inverters and gates of the clock tree are held, so that the tree
# keeps the skew that its stage built
proc swap_hold_clock_tree { block } {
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
  return $held
}

proc swap_cell_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $masters
}

# the extraction runs on a copy of the database as it stands
proc swap_extract { name work } {
  set copy $work/$name.odb
  set spef $work/$name.spef
  write_db $copy
  set log $work/$name.log
  if { [catch { exec env SWAP_DB=$copy SWAP_SPEF=$spef openroad -exit -no_splash \
                  $::swap_dir/swap_extract.tcl > $log 2>@1 } message] } {
    error "swap repair: the extraction of $name failed ($message), see $log"
  }
  if { ![file exists $spef] || [file size $spef] == 0 } {
    error "swap repair: the extraction of $name wrote no $spef"
  }
  # the estimate serves the nets that a swap changes, the extraction the rest
  estimate_parasitics -placement
  if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  file delete $copy
}

proc swap_report { tag stage } {
  puts "$tag $stage:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# up to three passes of swaps, each on a new extraction, until setup meets
# the margin; the last extraction is read for the report
proc swap_passes { block tag work margin } {
  file mkdir $work
  rename design_is_routed design_is_routed_tool
  proc ::design_is_routed { args } {
    return 0
  }
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    swap_extract pass$pass $work
    swap_report $tag "pass $pass"
    if { [sta::worst_slack_cmd max] >= $margin * 1e-12 } {
      break
    }
    repair_timing -setup -setup_margin [expr { $margin }] -repair_tns 100 -sequence vt_swap \
      -skip_last_gasp -verbose
  }
  if { $pass > 3 } {
    swap_extract last $work
    swap_report $tag last
  }
  rename design_is_routed {}
  rename design_is_routed_tool design_is_routed
}

# every change must be a swap in place
proc swap_check { block start tag } {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $start $name] } {
      error "$tag: $name ($master) was added"
    }
    lassign [dict get $start $name] was location
    if { $location ne [$inst getLocation]
         || [regsub {_(SL|L|R)$} $was {}] ne [regsub {_(SL|L|R)$} $master {}] } {
      error "$tag: $name went from $was at $location to $master at [$inst getLocation]"
    }
    if { $was ne $master } {
      incr swapped
    }
  }
  if { [dict size $start] != [llength [$block getInsts]] } {
    error "$tag: cells were removed"
  }
  puts "$tag: $swapped threshold swaps"
  return $swapped
}
