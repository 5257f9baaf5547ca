proc fail { message } {
  puts stderr "eco timing: FAIL $message"
  exit 1
}

proc require_file { file } {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

foreach name {LEVEL CORNER MODE ODB SPEF SDC LIB_FILES} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if { $corner ni {SS FF TT} } {
  fail "corner $corner is none of SS, FF and TT"
}
set clock_limit [expr { [info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0 }]
require_file $::env(ODB)
require_file $::env(SPEF)
require_file $::env(SDC)

suppress_message STA 1212

# standard cells of the session's corner only; the memories have one view
set cell_libs 0
foreach lib $::env(LIB_FILES) {
  require_file $lib
  if { [string match asap7sc7p5t_* [file tail $lib]] } {
    if { ![string match *_${corner}_* [file tail $lib]] } {
      fail "[file tail $lib] is not a $corner library"
    }
    incr cell_libs
  }
  read_liberty $lib
}
if { $cell_libs == 0 } {
  fail "LIB_FILES holds no $corner standard cell library"
}

read_db $::env(ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "no block in $::env(ODB)"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# every driver with a load must carry the SPEF's parasitics; clock-tree
# dummy loads and unread memory outputs drive no net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated} $annotation] } {
  fail "parasitic annotation not reported"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set port [$block findBTerm $name]
  if { $port ne "NULL" } {
    if { [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] > 0 } {
      incr unannotated
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net in {"" NULL} } {
    continue
  }
  if { [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    incr unannotated
  }
}
set tag "$::env(LEVEL) $::env(MODE) $corner"

# NEW_NETS: a repaired database judged on its input's SPEF, in which the nets
# that the repair made carry none
if { [info exists ::env(NEW_NETS)] && $::env(NEW_NETS) } {
  puts "eco timing: $tag estimate, $unannotated loaded nets without parasitics"
} elseif { $unannotated > 0 } {
  fail "$unannotated loaded nets carry no parasitics from $::env(SPEF)"
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# setup and hold
foreach { check side } {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  puts "eco timing: $tag $check worst [ps $worst] ps, total [ps $total] ps, $count endpoints"
}

# slew and capacitance against Liberty's and the SDC's limits
set slew_worst 0.0
set slew_pin ""
set clock_worst 0.0
set clock_pin ""
set clock_over 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    continue
  }
  if { $slew > $slew_worst } {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
  if { [sta::is_clock $pin] } {
    if { $slew > $clock_worst } {
      set clock_worst $slew
      set clock_pin [get_full_name $pin]
    }
    if { $slew > $clock_limit } {
      incr clock_over
    }
  }
}
puts "eco timing: $tag slew [sta::max_slew_violation_count] pins over their limit, worst [format %.1f $slew_worst] ps at $slew_pin"
puts "eco timing: $tag capacitance [sta::max_capacitance_violation_count] pins over their limit"
puts "eco timing: $tag clock slew worst [format %.1f $clock_worst] ps at $clock_pin, $clock_over clock pins over $clock_limit ps"

# register clock pins over the limit, and the gates that drive them
set registers_over 0
set gates {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $clock_limit } {
    continue
  }
  incr registers_over
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if { [string match ICG* [get_property $cell ref_name]] } {
      lappend gates [get_full_name $cell]
    }
  }
}
set gates [lsort -unique $gates]
puts "eco timing: $tag $registers_over register clock pins over $clock_limit ps, behind [llength $gates] clock gates"
if { [info exists ::env(GATES)] && $::env(GATES) ne "" } {
  set out [open $::env(GATES) w]
  foreach gate $gates {
    puts $out $gate
  }
  close $out
}

# a signal port that is read or driven must meet one buffer or hold delay
# cell and nothing else
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  if { [llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    lappend unbuffered [$bterm getName]
  }
}
puts "eco timing: $tag [llength $unbuffered] ports without a buffer: [lsort -dictionary $unbuffered]"
