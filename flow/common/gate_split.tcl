# each clock gate is cloned before the tree, one clone for every cluster of at
# most GATE_SPLIT_FLOPS registers, placed among them. Left whole, a gate got a
# subtree of its own below it, so it was clocked that much earlier than the
# registers that launch its enable, and the enable paths were the worst of
# both partitions (-134 and -75 ps). A clone sits at the leaves of the tree
# and costs only its own delay on the clock.

set block [ord::get_db_block]
set limit $::env(GATE_SPLIT_FLOPS)
# a gate spread wider than this left its registers over 60 ps of clock slew
set span [expr { round($::env(GATE_SPLIT_SPAN) * [$block getDbUnitsPerMicron]) }]

# registers in clusters of at most limit, and at most span across, halving
# the longer side each time
proc clusters { members limit span } {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $members] <= $limit && max($width, $height) <= $span } {
    return [list $members]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $members]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clusters [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [clusters [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set split 0
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set registers {}
  set others 0
  foreach sink [$gated getITerms] {
    if { ![$sink isInputSignal] } {
      continue
    }
    if { [string match SDFH* [[[$sink getInst] getMaster] getName]] } {
      lappend registers [list {*}[[$sink getInst] getLocation] $sink]
    } else {
      incr others
    }
  }
  if { [llength [clusters $registers $limit $span]] == 1 } {
    continue
  }

  set base [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  foreach members [clusters $registers $limit $span] {
    set name "${base}_leaf$clones"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y sink
      $sink disconnect
      $sink connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # a gate that also clocks other gates keeps them
  if { $others == 0 } {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
  }
  incr split
}
utl::info FLW 975 "gate split: $split of [llength $gates] clock gates cloned into $clones gates of at most $limit registers and $::env(GATE_SPLIT_SPAN) um"

# every gate drives its registers directly, with no buffer below it, so it
# gets a stronger drive and the clock buffers' threshold
set gate_master [[ord::get_db] findMaster $::env(GATE_CELL)]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}
