proc fail { message } {
  puts "scan shift: FAIL $message"
  exit 1
}

foreach name {LEVEL ODB OUT CHAINS} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set out $::env(OUT)
if { ![file exists $::env(ODB)] } {
  fail "no database $::env(ODB)"
}
file mkdir $out

read_db $::env(ODB)
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  fail "$::env(ODB) holds [$block getName], not $level"
}

# partition chains
set block_chains {}
if { [info exists ::env(BLOCK_CHAINS)] } {
  foreach item $::env(BLOCK_CHAINS) {
    lassign [split $item =] master file
    if { ![file exists $file] } {
      fail "no chain file $file for $master"
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if { [llength $line] == 3 } {
        lassign $line index length inversions
        dict set block_chains $master $index [list $length $inversions]
      }
    }
    close $handle
  }
}

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  return [$iterm getNet]
}

# walk back from scan_out to scan_in through flops, buffers, inverters and partitions
proc trace_chain { index } {
  global block block_chains
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "chain $index: scan_out\[$index\] is missing or open"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set partitions {}
  set limit [llength [$block getInsts]]
  for { set step 0 } { $step <= $limit } { incr step } {
    lassign [driver_of $net] kind driver
    if { $kind eq "port" } {
      if { $driver ne "scan_in\[$index\]" } {
        fail "chain $index starts at port $driver"
      }
      if { $flops == 0 } {
        fail "chain $index holds no scan flop"
      }
      return [list $flops $inversions $partitions]
    }
    if { $kind eq "none" } {
      fail "chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if { [string match SDFH* $cell] && $pin eq "QN" } {
      incr flops
      incr inversions
      set net [input_net $inst SI]
    } elseif { [regexp {^(BUF|HB)} $cell] } {
      set net [input_net $inst A]
    } elseif { [regexp {^INV} $cell] } {
      incr inversions
      set net [input_net $inst A]
    } elseif { [$master isBlock] && $pin eq "scan_out\[$index\]" } {
      set inner [$master getName]
      if { ![dict exists $block_chains $inner $index] } {
        fail "chain $index passes [$inst getName] ($inner), whose chain $index is not known"
      }
      lassign [dict get $block_chains $inner $index] length inverted
      incr flops $length
      incr inversions $inverted
      lappend partitions [$inst getName]
      set net [input_net $inst "scan_in\[$index\]"]
    } else {
      fail "chain $index: [$inst getName] ($cell) pin $pin drives the chain"
    }
    if { $net eq "" } {
      fail "chain $index: input of [$inst getName] ($cell) is open"
    }
  }
  fail "chain $index does not reach scan_in\[$index\]"
}

# chains
set ports 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]] } {
    incr ports
  }
}
if { $ports != $::env(CHAINS) } {
  fail "$level has $ports scan_out ports, $::env(CHAINS) chains are planned"
}

set own_flops 0
set partition_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match SDFH* [$master getName]] } {
    incr own_flops
  } elseif { [$master isBlock] && [dict exists $block_chains [$master getName]] } {
    dict for { index chain } [dict get $block_chains [$master getName]] {
      incr partition_flops [lindex $chain 0]
    }
  }
}

# partitions in chain order, e.g. SCAN_THROUGH="0 1 2 3=u_slice0 u_slice1 u_engine"
set through_chains {}
set through {}
if { [info exists ::env(SCAN_THROUGH)] } {
  lassign [split $::env(SCAN_THROUGH) =] through_chains through
}

set handle [open $out/chains.txt w]
set total 0
for { set index 0 } { $index < $ports } { incr index } {
  lassign [trace_chain $index] flops inversions partitions
  set partitions [lreverse $partitions]
  if { $index in $through_chains && $partitions ne $through } {
    fail "chain $index runs through {$partitions}, planned {$through}"
  }
  puts $handle "$index $flops $inversions"
  set line "scan shift: chain $index has $flops flops and $inversions inversions"
  if { [llength $partitions] > 0 } {
    append line ", through [join $partitions {, }]"
  }
  puts $line
  incr total $flops
}
close $handle
if { $total != $own_flops + $partition_flops } {
  fail "chains hold $total flops, the level has [expr { $own_flops + $partition_flops }]"
}

# wrapper: both clocks on the shift clock, resets released, other inputs low
set inputs {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set base [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  if { $base ni $inputs } {
    lappend inputs $base
  }
}
set handle [open $out/scan_dut.sv w]
puts $handle "module scan_dut ("
puts $handle "  input logic clk,"
puts $handle "  input logic scan_en,"
puts $handle "  input logic \[[expr { $ports - 1 }]:0\] scan_in,"
puts $handle "  output logic \[[expr { $ports - 1 }]:0\] scan_out"
puts $handle ");"
puts $handle ""
puts $handle "  $level u_level ("
set connections {}
foreach base $inputs {
  switch -glob $base {
    clk - apb_clk { lappend connections "    .$base\(clk\)" }
    *rst_n { lappend connections "    .$base\(1'b1\)" }
    scan_en - scan_in { lappend connections "    .$base\($base\)" }
    default { lappend connections "    .$base\('0\)" }
  }
}
lappend connections "    .scan_out\(scan_out\)"
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle ""
puts $handle "endmodule"
close $handle
puts "scan shift: wrote chains.txt and scan_dut.sv for $level"
