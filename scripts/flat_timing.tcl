proc fail { message } {
  puts "flat timing: FAIL $message"
  exit 1
}

foreach name {CORNER MODE NETLISTS FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set spefs [expr { [info exists ::env(SPEFS)] ? $::env(SPEFS) : "" }]
set sections [expr { [info exists ::env(SECTIONS)] ? $::env(SECTIONS) : "slack skew" }]
set judge_slack [expr { [info exists ::env(JUDGE_SLACK)] ? $::env(JUDGE_SLACK) : "auto" }]
set judge_skew [expr { [info exists ::env(JUDGE_SKEW)] ? $::env(JUDGE_SKEW) : "auto" }]
set skew_limit [expr { [info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 30.0 }]
set project [file normalize [file dirname [info script]]/..]
set sdc $project/constraints/viperfish_wbm/$mode.sdc
if { $corner ni {SS FF} } {
  fail "corner $corner is neither SS nor FF"
}

# libraries: three thresholds, memories by their typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach { group date } {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if { [llength $found] != 1 } {
      fail "expected one $group $vt $corner library of $date, found [llength $found]"
    }
    lappend libs {*}$found
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend libs $lib_dir/$macro.lib
}
foreach file [concat $libs $sdc] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
suppress_msg 1212

# A clock gate held open by scan_en passes no rising edge in the timer, since
# the condition on its falling arc disables the default arc, so shift mode
# would leave every gated register untimed. The condition is dropped in a
# copy of the sequential libraries.
set work [expr { [info exists ::env(WORK)] ? $::env(WORK) : "[pwd]/flat_liberty" }]
file mkdir $work
foreach lib $libs {
  if { [string match *_SEQ_* [file tail $lib]] } {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $mended == 0 } {
      fail "no clock gate arc to mend in $lib"
    }
    set lib $work/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}

# netlists, partitions first
set netlists {}
foreach item $::env(NETLISTS) {
  lassign [split $item =] level file
  if { ![file readable $file] } {
    fail "no netlist $file for $level"
  }
  dict set netlists $level $file
}
foreach level {wbm_slice wbm_engine viperfish_wbm} {
  if { ![dict exists $netlists $level] } {
    fail "no netlist given for $level"
  }
  read_verilog [dict get $netlists $level]
  puts "flat timing: $level netlist [dict get $netlists $level]"
}
if { ![link_design viperfish_wbm] } {
  fail "viperfish_wbm does not link"
}

set partitions {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { $master in {wbm_slice wbm_engine} } {
    dict set partitions [get_full_name $inst] $master
  }
}
set expected {u_slice0 wbm_slice u_slice1 wbm_slice u_slice2 wbm_slice u_slice3 wbm_slice u_engine wbm_engine}
if { [lsort -stride 2 $partitions] ne [lsort -stride 2 $expected] } {
  fail "partitions found: $partitions"
}

# a tree is built at a level when its clock pin no longer fans out to the registers
proc clock_sinks { net } {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if { ![get_property $pin is_hierarchical] } {
      incr count
    }
  }
  return $count
}
set trees {}
dict set trees viperfish_wbm [expr { [clock_sinks [get_nets clk]] <= 64 }]
dict for { inst master } $partitions {
  dict set trees $inst [expr { [clock_sinks [get_nets $inst/clk]] <= 64 }]
}
set tree_built [expr { [lsearch [dict values $trees] 0] < 0 }]
puts "flat timing: clock trees built: $trees"
if { !$tree_built } {
  puts "flat timing: note clocks are ideal until every level has a clock tree"
}

# The top's SPEF must be read first. read_spef -path joins a partition's port
# net to the network of the net above the port, but a later read of the top
# replaces that network with the top's half alone, which drops the wire delay
# of every boundary net.
set ordered {}
foreach item $spefs {
  if { [string match viperfish_wbm=* $item] } {
    set ordered [linsert $ordered 0 $item]
  } else {
    lappend ordered $item
  }
}

# parasitics, each partition copy by its path
set annotated {}
foreach item $ordered {
  lassign [split $item =] level file
  if { ![file readable $file] } {
    fail "no SPEF $file for $level"
  }
  if { $level eq "viperfish_wbm" } {
    set paths [list ""]
  } else {
    set paths [dict keys [dict filter $partitions value $level]]
  }
  foreach path $paths {
    set options [expr { $path eq "" ? {} : [list -path $path] }]
    if { [catch { read_spef {*}$options $file } done] || $done == 0 } {
      fail "SPEF $file was not read for [expr { $path eq "" ? $level : $path }]"
    }
  }
  dict set annotated $level $file
}
foreach level {viperfish_wbm wbm_slice wbm_engine} {
  if { ![dict exists $annotated $level] } {
    puts "flat timing: note $level has no parasitics, so its nets have no wire delay"
  } else {
    puts "flat timing: $level parasitics [dict get $annotated $level]"
  }
}
if { [dict size $annotated] > 0 } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    fail "parasitic annotation report not understood: $annotation"
  }

  # a driver whose net has no load (a spare output, a tree's dummy load) has
  # no wire, so no extractor writes it
  set loaded {}
  set partial {}
  set section unannotated
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if { [regexp {^Found \d+ partially} $name] } {
      set section partial
      continue
    }
    if { $section eq "partial" } {
      if { [regexp {^ \S} $line] } {
        lappend partial $name
      }
      continue
    }
    if { $name eq "" } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      if { [get_ports -quiet $name] eq "" } {
        fail "unannotated driver $name not found"
      }
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [catch { get_full_name $net }] } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      lappend loaded $name
    }
  }
  if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count] || $partial_count != [llength $partial] } {
    fail "partially annotated drivers not understood: [lrange [split $annotation "\n"] 0 4]"
  }
  puts "flat timing: $unannotated drivers without parasitics, [llength $loaded] of them with a load, $partial_count partially annotated"
  if { [dict size $annotated] == 3 && [llength $loaded] > 0 } {
    fail "[llength $loaded] loaded drivers have no parasitics, for example [lrange $loaded 0 4]"
  }

  # a driver missing some of its loads lost one half of a boundary net
  if { [dict size $annotated] == 3 && $partial_count > 0 } {
    fail "$partial_count drivers have only part of their net's parasitics, for example [lrange $partial 0 4]"
  }
}

# constraints of the top; once every tree is built the clocks propagate
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
# the top's constraints derate only the memories that the top holds, so the
# engine's 256x128 gets the same 10% for its typical-only view here
set memories [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

puts "flat timing: viperfish_wbm, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] cells"

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

# worst, total negative and endpoint count of a path query
proc summarize { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [$path slack]
    if { ![string is double -strict $slack] } {
      fail "slack '$slack' not understood"
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
    }
  }
  if { $worst eq "" } {
    return [list - - 0]
  }
  return [list [ps $worst] [ps $total] [llength $paths]]
}

set rows {}
set negative {}
proc row { label args } {
  global rows negative
  lassign [summarize -path_delay max {*}$args] setup_wns setup_tns setup_count
  lassign [summarize -path_delay min {*}$args] hold_wns hold_tns hold_count
  lappend rows [list $label $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
  foreach value [list $setup_wns $hold_wns] {
    if { $value ne "-" && $value < 0 } {
      lappend negative $label
    }
  }
}

set failures 0

if { "slack" in $sections } {
  # registers and memories by partition
  set clock_pins {}
  set data_pins {}
  foreach pin [all_registers -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    dict lappend clock_pins [expr { [dict exists $partitions $owner] ? $owner : "top" }] $pin
  }
  foreach pin [all_registers -data_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    dict lappend data_pins [expr { [dict exists $partitions $owner] ? $owner : "top" }] $pin
  }

  set groups {
    wbm_slice {tcp tcp_* bw bw_* lk lk_* fl fl_* cfg cfg_* evt evt_* scan scan_* reset rst_n}
    wbm_engine {lk lk?_* fl fl?_* cfg cfg_* tp tp_* tev tev_* pf pf_* ho ho_* rel rel_* scan scan_* reset rst_n}
  }

  row "all"
  row "from ports" -from [all_inputs]
  row "to ports" -to [all_outputs]
  foreach inst [concat [lsort [dict keys $partitions]] top] {
    if { ![dict exists $clock_pins $inst] || ![dict exists $data_pins $inst] } {
      fail "$inst has no registers"
    }
    row "$inst inside" -from [dict get $clock_pins $inst] -to [dict get $data_pins $inst]
    if { $inst eq "top" } {
      continue
    }
    set inputs [get_pins -quiet $inst/* -filter "direction == input"]
    set outputs [get_pins -quiet $inst/* -filter "direction == output"]
    row "$inst in" -through $inputs -to [dict get $data_pins $inst]
    row "$inst out" -from [dict get $clock_pins $inst] -through $outputs
    foreach { group pattern } [dict get $groups [dict get $partitions $inst]] {
      set pins [get_pins -quiet $inst/$pattern]
      if { [llength $pins] == 0 } {
        fail "$inst has no $pattern pins"
      }
      row "$inst $group" -through $pins
    }
  }

  puts ""
  puts [format "%-20s %10s %12s %9s %10s %12s %9s" "paths" "setup WNS" "setup TNS" "ends" "hold WNS" "hold TNS" "ends"]
  foreach item $rows {
    puts [format "%-20s %10s %12s %9s %10s %12s %9s" {*}$item]
  }
  puts "(ps; in and out count paths that end or start in the partition, the port groups every path through their pins)"

  # cross-check against the timer's own report
  with_output_to_variable worst_text { report_worst_slack -max -digits 4 }
  if { ![regexp {worst slack max (-?[0-9.]+)} $worst_text -> reported] } {
    fail "worst slack report not understood: $worst_text"
  }
  set all_wns [lindex $rows 0 1]
  if { $all_wns ne "-" && abs($reported * 1.0 - $all_wns) > 0.5 && abs($reported * 1000.0 - $all_wns) > 0.5 } {
    fail "worst slack $reported from the report and $all_wns ps from the paths differ"
  }

  if { $judge_slack eq "auto" } {
    set judge_slack [expr { [dict size $annotated] == 3 }]
  }
  if { [llength $negative] > 0 } {
    if { $judge_slack } {
      puts "flat timing: FAIL negative slack in [lsort -unique $negative]"
      incr failures
    } else {
      puts "flat timing: negative slack in [lsort -unique $negative], not judged before every level is routed"
    }
  }
}

if { "skew" in $sections } {
  # clock arrival at the registers on both sides of every partition pin, midway
  # between early and late
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  proc arrival { pin } {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] } {
      fail "clock arrival at [get_full_name $pin] not understood: '$early' '$late'"
    }
    return [expr { ($late + $early) / 2.0 }]
  }

  set worst_skew {}
  dict for { inst master } $partitions {
    set pins {}
    foreach pin [get_pins $inst/*] {
      if { ![regexp {^(clk|scan_en|rst_n)$} [get_name $pin]] } {
        lappend pins $pin
      }
    }
    # pins first, because a property query drops the path objects
    set pairs {}
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if { ![$path is_check] || [$path is_path_delay] } {
        continue
      }
      # the path runs back from its end, so the launching clock pin is the first register clock pin met
      set launch ""
      foreach pin [[$path path] pins] {
        if { [dict exists $register_clocks [get_full_name $pin]] } {
          set launch $pin
          break
        }
      }
      if { $launch ne "" } {
        lappend pairs [list $launch [[$path target_clk_path] pin]]
      }
    }
    set count [llength $pairs]
    set largest 0.0
    set where ""
    if { !$tree_built } {
      set pairs {}
    }
    foreach pair $pairs {
      lassign $pair launch capture
      set skew [expr { [arrival $capture] - [arrival $launch] }]
      if { $where eq "" || abs($skew) > abs($largest) } {
        set largest $skew
        set where "[get_full_name $launch] to [get_full_name $capture]"
      }
    }
    dict set worst_skew $inst [list [expr { $tree_built ? [format "%.1f" $largest] : "-" }] $count $where]
  }
  puts ""
  puts [format "%-10s %10s %7s  %s" "partition" "skew (ps)" "pairs" "largest between"]
  dict for { inst item } $worst_skew {
    lassign $item skew pairs where
    puts [format "%-10s %10s %7d  %s" $inst $skew $pairs $where]
  }
  if { $judge_skew eq "auto" } {
    set judge_skew $tree_built
  }
  if { !$tree_built } {
    puts "flat timing: boundary skew cannot be judged before every clock tree is built"
    if { $judge_skew } {
      puts "flat timing: FAIL boundary skew was asked for without clock trees"
      incr failures
    }
  } elseif { $judge_skew } {
    dict for { inst item } $worst_skew {
      if { abs([lindex $item 0]) > $skew_limit } {
        puts "flat timing: FAIL $inst boundary skew [lindex $item 0] ps, limit $skew_limit ps"
        incr failures
      } elseif { [lindex $item 1] == 0 } {
        puts "flat timing: FAIL $inst has no register pair across its boundary"
        incr failures
      }
    }
  }
}

if { $failures > 0 } {
  exit 1
}
puts "flat timing: PASS mode $mode corner $corner"
