# each partition clocks its registers its own insertion after its clock pin,
# so the trunk delays every tap of the top's registers and every partition
# pin to one arrival at the registers on both sides of each boundary. The
# insertion is read from the views' Liberty, at the corner that times setup.
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set libs $::env([string toupper $corner]_LIB_FILES)

# the latest partition register after the clock pin, the mean of its
# registers (266 ps in the slice at the slow corner, against 426 at the
# latest) or the mean of its port registers (263 ps), as TRUNK_BALANCE says.
# Balanced to the latest, the port registers of both sides of a boundary
# stood up to 193 ps apart (run 107).
proc view_insertion { libs master } {
  foreach lib $libs {
    if { ![string match ${master}_* [file tail $lib]] } {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if { ![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found] } {
      utl::error FLW 982 "$lib: no pin clk"
    }
    set at [string first max_clock_tree_path $text [lindex $found 0]]
    if { $at < 0 || ![regexp -start $at {cell_rise[^\}]*values\(\s*"([-0-9.eE]+)"} $text -> value] } {
      utl::error FLW 983 "$lib: no max_clock_tree_path on pin clk"
    }
    return $value
  }
  utl::error FLW 984 "no Liberty view of $master among $libs"
}

# TRUNK_BALANCE mean balances to the registers' mean arrival, and ports to
# the mean arrival of the port registers, which the views write beside their
# Liberty
proc view_mean { master corner { kind clock } } {
  set file $::env(PARTITION_VIEWS)/${master}_${corner}_$kind.txt
  if { ![file readable $file] } {
    utl::error FLW 995 "no mean clock arrival of $master at $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp {^clk ([0-9.]+)\s*$} $text -> value] } {
    utl::error FLW 996 "$file: '$text' not understood"
  }
  return $value
}

set insertion {}
foreach pin $::partition_clocks {
  set master [[[$pin getInst] getMaster] getName]
  if { ![dict exists $insertion $master] } {
    if { $::env(TRUNK_BALANCE) eq "mean" } {
      dict set insertion $master [view_mean $master $corner]
    } elseif { $::env(TRUNK_BALANCE) eq "ports" } {
      dict set insertion $master [view_mean $master $corner ports]
    } elseif { $::env(TRUNK_BALANCE) eq "latest" } {
      dict set insertion $master [view_insertion $libs $master]
    } else {
      utl::error FLW 997 "TRUNK_BALANCE is '$::env(TRUNK_BALANCE)', none of mean, ports and latest"
    }
    utl::info FLW 985 [format "clock trunk: %s insertion %.1f ps at %s (%s)" $master \
      [dict get $insertion $master] $corner $::env(TRUNK_BALANCE)]
  }
}

# latest rising arrival of clk at a pin at this corner
proc clock_arrival { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name clock]
         && $name eq $corner && $clock eq "clk" } {
      set time [sta::time_sta_ui [$path arrival]]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# the tap above a register, through the tree's buffers and clock gates
proc tap_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [lsearch -exact $::clock_taps $driver] >= 0 } {
      return $driver
    }
    set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# arrival at the registers behind each tap and each partition pin
proc leaf_arrivals { corner insertion } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  set cells [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
  foreach pin [get_pins -of_objects $cells -filter "name == CLK"] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    set time [clock_arrival $pin $corner]
    if { $tap ne "" && $time ne "" } {
      dict lappend times $tap $time
    }
  }
  set leaves {}
  dict for { tap values } $times {
    dict set leaves $tap [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  foreach pin $::partition_clocks {
    set inst [$pin getInst]
    set time [clock_arrival [get_pins [$inst getName]/clk] $corner]
    foreach term [[$pin getNet] getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    dict set leaves $driver [expr { $time + [dict get $insertion [[$inst getMaster] getName]] }]
  }
  return $leaves
}

# delay buffers ahead of a leaf's driver, beside it, of the type that the
# partitions' trees use, so that the balance holds at the fast corner too
proc delay_leaf { driver count } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [$driver getLocation] x y
  set k 0
  for { set made 0 } { $made < $count } { incr made } {
    while { [$block findInst [$driver getName]_delay$k] ne "NULL" } {
      incr k
    }
    set name [$driver getName]_delay$k
    set inst [odb::dbInst_create $block $master $name]
    set next [odb::dbNet_create $block ${name}_out]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $next
  }
  $input disconnect
  $input connect $net
}

# the latest leaf gets no delay and sets the arrival for the others. Each
# pass measures the legalized buffers of the one before, against that leaf
# alone, since a leaf that overshot by part of a buffer would otherwise
# raise the target of every other leaf. The first pass assumes a long
# buffer delay, so that it falls short, and the later ones use each chain's
# measured delay per buffer.
# the nets to the partition pins run over the partitions on M6 and M7, and
# the estimator counts them as signal nets, so the balance is measured with
# the top's signal estimate of the placement steps. The platform's estimate
# is restored for the repair, which stopped on ORD-2018 with the top's.
source $::env(FLOW_ROOT)/viperfish_wbm/wire_rc.tcl
set added {}
set reference ""
set before {}
foreach pass {1 2 3 4} {
  set leaves [leaf_arrivals $corner $insertion]
  if { $reference eq "" } {
    set target [tcl::mathfunc::max {*}[dict values $leaves]]
    dict for { driver time } $leaves {
      if { $time == $target } {
        set reference $driver
      }
    }
  }
  set target [dict get $leaves $reference]
  set changed 0
  dict for { driver time } $leaves {
    set name [$driver getName]
    set unit [expr { $pass == 1 ? 32.0 : 25.0 }]
    set round [expr { $pass == 1 ? 0.0 : 0.5 }]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] earlier count
      set unit [expr { max(10.0, ($time - $earlier) / $count) }]
    }
    dict unset before $name
    set count [expr { int(floor(($target - $time) / $unit + $round)) }]
    if { $count > 0 } {
      delay_leaf $driver $count
      dict incr added $name $count
      dict set before $name [list $time $count]
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
  detailed_placement
}

set leaves [leaf_arrivals $corner $insertion]
set target [dict get $leaves $reference]
dict for { driver time } $leaves {
  set count [expr { [dict exists $added [$driver getName]] ? [dict get $added [$driver getName]] : 0 }]
  utl::info FLW 986 [format "clock trunk: %-18s %3d delay buffers, registers at %.1f ps (%+.1f) at %s" \
    [$driver getName] $count $time [expr { $time - $target }] $corner]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}

# trunk, taps and delays stay where they were measured. Left free, the
# legalization after hold repair spread the delay chains along the crowded
# channels, and the taps ended 100 ps later where the partitions moved 75.
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|tap|pin)_} [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

# the repair that follows buffered the long trunk nets as long wires and put
# about 100 ps more on the branch to the top region than the balance above
# had measured (run 55), so the trunk's own nets are left as built
set kept 0
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|tap|pin)_} [$inst getName]] } {
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    incr kept
  }
}
utl::info FLW 987 "clock trunk: $kept nets kept from repair"

source $::env(FLOW_ROOT)/common/post_cts.tcl
