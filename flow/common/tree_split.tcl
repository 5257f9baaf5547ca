# A tree buffer that drives more than CLOCK_TREE_MAX_LOADS buffers gets
# clones on the same input net, each taking a run of its loads along the
# longer side of their box. The tree keeps its depth, so the loads keep the
# buffer and gate stages of the rest of the tree. On run 113's engine one BUFx8
# drove the 26 leaf buffers of the west edge through 51 fF, and its far leaf
# clocked the task port's registers 73 ps after the BUFx8's output at FF,
# against about 25 ps on the other branches.

set block [ord::get_db_block]
set max_loads $::env(CLOCK_TREE_MAX_LOADS)
set split_nets 0
set clones 0

foreach driver [$block getInsts] {
  if { ![string match clkbuf_* [$driver getName]] } {
    continue
  }
  set output [$driver findITerm Y]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  set tree_loads 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![string match clkbuf_* [[$iterm getInst] getName]] } {
      set tree_loads 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if { !$tree_loads || [llength $loads] <= $max_loads } {
    continue
  }

  # runs of loads along the longer side
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr { int(ceil([llength $loads] / double($max_loads))) }]
  set size [expr { int(ceil([llength $loads] / double($groups))) }]

  set input_net [[$driver findITerm A] getNet]
  set rule [$net getNonDefaultRule]
  for { set group 1 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$group"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $clone_net setSigType CLOCK
    if { $rule ne "NULL" } {
      $clone_net setNonDefaultRule $rule
    }
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # the driver moves to the loads that it keeps
  set kept [lrange $loads 0 [expr { $size - 1 }]]
  set sum_x 0
  set sum_y 0
  foreach member $kept {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  $driver setLocation [expr { $sum_x / [llength $kept] }] [expr { $sum_y / [llength $kept] }]
  incr split_nets
  utl::info FLW 933 "tree split: [$net getName] of [llength $loads] loads into $groups buffers"
}
global_connect
utl::info FLW 934 "tree split: $split_nets nets over $max_loads loads, $clones clones"
