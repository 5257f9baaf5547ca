# rails on M1 and M2 feed M5 straps, which are also the partition's supply
# pins for the top's stacked vias from M8. Core straps on M4 would block the
# rail vias around them (PDN-0179), so M4 carries supply only in the memories.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# row ends
# the rows of the channels between the memory columns, and those of the
# corridor, end up to 5.2 um past the last strap. A rail fed from one side
# only dropped 1.25% there (run 49, clock leaf buffers at the row ends), so
# every row end without a strap pair within a quarter pitch gets its own
# pair just inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_xmax [expr { [[$block getCoreArea] xMax] / double($dbu) }]
set pair [expr { 2 * $strap_width + $strap_spacing }]
set reach [expr { $strap_pitch / 4.0 }]
set inset 0.1
set clearance 0.4

set pairs {}
for { set left [expr { $core_x + $strap_offset - $strap_width / 2.0 }] } { $left < $core_xmax } \
  { set left [expr { $left + $strap_pitch }] } {
  lappend pairs $left
}

set west_ends {}
set east_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend west_ends [expr { [$box xMin] / double($dbu) }]
  lappend east_ends [expr { [$box xMax] / double($dbu) }]
}

set added {}
foreach end [lsort -real -unique $west_ends] {
  set fed 0
  set left [expr { $end + $inset }]
  foreach existing $pairs {
    if { $existing >= $end + 0.05 && $existing + $pair <= $end + $reach } {
      set fed 1
    }
    if { $existing < $left + $pair + $clearance && $existing + $pair > $left - $clearance } {
      set left [expr { $existing + $pair + $clearance }]
    }
  }
  if { !$fed } {
    lappend added $left
  }
}
foreach end [lsort -real -unique $east_ends] {
  set fed 0
  set left [expr { $end - $inset - $pair }]
  foreach existing $pairs {
    if { $existing + $pair <= $end - 0.05 && $existing >= $end - $reach } {
      set fed 1
    }
    if { $existing < $left + $pair + $clearance && $existing + $pair > $left - $clearance } {
      set left [expr { $existing - $clearance - $pair }]
    }
  }
  if { !$fed } {
    lappend added $left
  }
}

foreach left $added {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr { $left + $strap_width / 2.0 - $core_x }] -number_of_straps 1
  utl::info FLW 945 [format "strap pair at %.3f um for a row end" $left]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories: their M4 supply pins meet the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
