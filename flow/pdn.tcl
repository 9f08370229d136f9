add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# pitches
# the M5 straps carry the only via stacks through M7, so their pitch is three
# bands of 28 M7 tracks (5.376 um, also 112 M5 tracks) and the reserved band
# fits between two stacks; the M8 straps lie midway between M6 strap pairs, so
# that the stacks' M6 pads touch no M6 strap
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7_pitch [expr {double([[$tech findLayer M7] getPitch]) / $dbu}]
set band_tracks 28
set m5_pitch [expr {3 * $band_tracks * $m7_pitch}]
set m6_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
set m8_width 1.6
set m8_offset [expr {$m6_offset + 2 * $m6_width + $m6_spacing + \
  ($m6_pitch - 2 * $m6_width - $m6_spacing - $m8_width) / 2}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width \
  -spacing [expr {$m6_pitch - $m8_width}] -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m5_pitch - 1.6}] \
  -pitch [expr {2 * $m5_pitch}] -offset [expr {$m5_pitch / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stacks' M6 pads took the height of the 1.6 um M8 strap and broke the
# deck's 640 nm limit on M6 (M6.W.2, run r19); four rows of cuts keep them at
# 0.396 um
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# the macros stand upright, so their horizontal M4 supply pins meet the M5
# straps
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -orient {R0 R180 MX MY} -halo {1 1 1 1}
add_pdn_connect -grid macro_upright -layers {M4 M5}
