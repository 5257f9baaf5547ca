# the chains were stitched by location before the tree, so neighbours in a
# chain often sit on different branches, and every such link failed hold in
# shift (7,035 endpoints, 11,665 hold buffers and still -18.6 ps on the
# slice). Each chain keeps its registers, its head and its tail, and its middle
# is taken again leaf net by leaf net, nearest first, so that most links share
# one leaf buffer and have no skew.

set block [ord::get_db_block]

proc scan_register { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_repeater { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the SI pin that a net feeds, directly or through repeaters
proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [scan_register $inst] && [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![scan_repeater [$iterm getInst]] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set found [next_scan_input [$output getNet]]
        if { $found ne "" } {
          return $found
        }
      }
    }
  }
  return ""
}

proc chain_start { block index } {
  foreach head [env_var_or_empty SCAN_HEADS] {
    if { [regexp {^([0-9]+)=(.+):(.+)$} $head -> chain inst pin] && $chain == $index } {
      return [[[$block findInst $inst] findITerm $pin] getNet]
    }
  }
  return [[$block findBTerm "scan_in\[$index\]"] getNet]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# removes repeaters left with no load, and their input nets
proc drop_unloaded { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { [llength [$net getBTerms]] > 0 || $driver eq "" || ![scan_repeater $driver] } {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set chains 0
set links 0
set shared 0
foreach spec $::env(SCAN_CHAINS) {
  foreach index [split [lindex [split $spec =] 1] ,] {
    # walk the chain as stitched
    set registers {}
    set net [chain_start $block $index]
    while { 1 } {
      set input [next_scan_input $net]
      if { $input eq "" } {
        break
      }
      set inst [$input getInst]
      lappend registers $inst
      set net [[$inst findITerm QN] getNet]
    }
    if { [llength $registers] < 4 } {
      continue
    }
    set head [lindex $registers 0]
    set tail [lindex $registers end]

    # middle registers by leaf net
    set leaves [dict create]
    foreach inst [lrange $registers 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set order [list $head]
    set here [$head getLocation]
    while { [dict size $leaves] > 0 } {
      set best ""
      set best_distance 0
      dict for { leaf members } $leaves {
        foreach inst $members {
          set d [distance $here [$inst getLocation]]
          if { $best eq "" || $d < $best_distance } {
            set best $leaf
            set best_distance $d
          }
        }
      }
      set members [dict get $leaves $best]
      dict unset leaves $best
      while { [llength $members] > 0 } {
        set nearest 0
        set nearest_distance -1
        set position 0
        foreach inst $members {
          set d [distance $here [$inst getLocation]]
          if { $nearest_distance < 0 || $d < $nearest_distance } {
            set nearest $position
            set nearest_distance $d
          }
          incr position
        }
        set inst [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend order $inst
        set here [$inst getLocation]
      }
    }
    lappend order $tail

    # stitch again, QN straight to SI
    set previous [[$head findITerm SI] getNet]
    set old_nets {}
    foreach inst $order {
      set input [$inst findITerm SI]
      if { $inst ne $head } {
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $previous
        incr links
        if { [[$inst findITerm CLK] getNet] eq [[$previous_inst findITerm CLK] getNet] } {
          incr shared
        }
      }
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }
    foreach net [lsort -unique $old_nets] {
      drop_unloaded $net
    }
    incr chains
  }
}
utl::info FLW 976 "scan leaf order: $chains chains, $shared of $links links within one leaf net"
