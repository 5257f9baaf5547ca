proc fail { message } {
  puts stderr "write views: FAIL $message"
  exit 1
}

proc require_file { file } {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

foreach name {LEVEL CORNER ODB SDC LIB_FILES VIEWS_DIR} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if { $corner ni {slow fast typical} } {
  fail "corner $corner is none of slow, fast and typical"
}

# ESTIMATE_PARASITICS=1 lets a placed database stand in for the routed one,
# so that the top can start early. Such views are estimates.
set estimate [expr { [info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) == 1 }]
if { !$estimate } {
  if { ![info exists ::env(SPEF)] || $::env(SPEF) eq "" } {
    fail "SPEF is not set"
  }
  require_file $::env(SPEF)
}
require_file $::env(ODB)
require_file $::env(SDC)

# standard cells of the session's corner only; the memories have one view
set tag [dict get {slow SS fast FF typical TT} $corner]
set cell_libs 0
foreach lib $::env(LIB_FILES) {
  require_file $lib
  if { [string match asap7sc7p5t_* [file tail $lib]] } {
    if { ![string match *_${tag}_* [file tail $lib]] } {
      fail "[file tail $lib] is not a $tag library"
    }
    incr cell_libs
  }
}
if { $cell_libs == 0 } {
  fail "LIB_FILES holds no $tag standard cell library"
}
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner a session: with several loaded, the fast view took the slow
# clock-to-output
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { $block eq "NULL" || [$block getName] ne $level } {
  fail "$::env(ODB) does not hold $level"
}
set unlinked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } continue
  if { [get_lib_cells -quiet */[$master getName]] eq "" } {
    dict set unlinked [$master getName] 1
  }
}
if { [dict size $unlinked] } {
  fail "no timing view for [join [dict keys $unlinked] {, }]"
}

# parasitics
if { $estimate } {
  if { ![info exists ::env(FLOW_HOME)] } {
    fail "FLOW_HOME is not set"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "write views: parasitics estimated from placement, so the views are estimates"
} else {
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# write_timing_model puts the clock port's driving cell into every arc, so the
# views are written from a copy of the constraints without set_driving_cell
set handle [open $::env(SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
set continued 0
foreach line $lines {
  set dropping [expr { $continued || [regexp {^\s*set_driving_cell\M} $line] }]
  set continued [expr { $dropping && [string match {*\\} $line] }]
  if { $dropping } {
    incr dropped
  } else {
    lappend kept $line
  }
}
set sdc $views/${level}_func.sdc
set handle [open $sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "write views: set_driving_cell lines left out of $sdc: $dropped"

# the port budgets refer to a register near the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the model would carry a source latency into its arcs
set_clock_latency -source 0 [all_clocks]

# mean register arrival behind the clock pin, from which the port budgets
# count, for the top's trunk
set mean [mean_clock_arrival clk]
if { ![string is double -strict $mean] || $mean <= 0.0 } {
  fail "mean clock arrival '$mean' not understood"
}
set clock_file $views/${level}_${corner}_clock.txt
set handle [open $clock_file.part w]
puts $handle [format "clk %.2f" $mean]
close $handle
file rename -force $clock_file.part $clock_file
puts [format "write views: mean clock arrival %.2f ps at %s" $mean $corner]

# mean arrival at the port registers, those that meet a port through buffers
# and inverters only, for a top trunk that balances the boundary's registers
proc through_buffers { cell } {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}
set port_clocks [dict create]
foreach port [get_ports -filter "direction==input"] {
  set frontier [get_nets -quiet [get_full_name $port]]
  for { set depth 0 } { $depth < 8 && [llength $frontier] } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if { [through_buffers $cell] } {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } elseif { [regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "D" } {
          dict set port_clocks [get_full_name $cell]/CLK 1
        }
      }
    }
    set frontier $next
  }
}
foreach port [get_ports -filter "direction==output"] {
  set net [get_nets -quiet [get_full_name $port]]
  for { set depth 0 } { $depth < 8 && $net ne "" } { incr depth } {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { [regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      dict set port_clocks [get_full_name $cell]/CLK 1
      break
    }
    if { ![through_buffers $cell] } {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}
set sum 0.0
set counted 0
foreach name [dict keys $port_clocks] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if { [string is double -strict $time] } {
    set sum [expr { $sum + $time }]
    incr counted
  }
}
if { $counted == 0 } {
  fail "no port register with a clock arrival"
}
set ports_file $views/${level}_${corner}_ports.txt
set handle [open $ports_file.part w]
puts $handle [format "clk %.2f" [expr { $sum / $counted }]]
close $handle
file rename -force $ports_file.part $ports_file
puts [format "write views: mean clock arrival %.2f ps at %d port registers at %s" [expr { $sum / $counted }] $counted $corner]

# each view is renamed into place once complete, since a running top flow
# may read it at any stage
set view $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $view.part
file rename -force $view.part $view
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.part
  file rename -force $views/$level.lef.part $views/$level.lef
}
