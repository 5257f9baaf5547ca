# writes the top's routing copy of a partition abstract: the M5 obstruction
# becomes a ring at the outline, and the top floorplan blocks M5 inside it
foreach name {LEF OUT RING} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "top abstract: FAIL $name is not set"
    exit 1
  }
}
set ring $::env(RING)
set handle [open $::env(LEF)]
set lines [split [read $handle] "\n"]
close $handle

set out {}
set in_obs 0
set layer ""
set rings 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
  } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
  } elseif { $in_obs && $layer eq "M5" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    if { $x1 - $x0 <= 2 * $ring || $y1 - $y0 <= 2 * $ring } {
      puts "top abstract: FAIL M5 obstruction $x0 $y0 $x1 $y1 is narrower than two rings"
      exit 1
    }
    lappend out "${indent}RECT  $x0 $y0 $x1 [expr { $y0 + $ring }] ;"
    lappend out "${indent}RECT  $x0 [expr { $y1 - $ring }] $x1 $y1 ;"
    lappend out "${indent}RECT  $x0 $y0 [expr { $x0 + $ring }] $y1 ;"
    lappend out "${indent}RECT  [expr { $x1 - $ring }] $y0 $x1 $y1 ;"
    incr rings
    continue
  }
  lappend out $line
}
if { $rings != 1 } {
  puts "top abstract: FAIL expected one M5 obstruction in $::env(LEF), found $rings"
  exit 1
}

set handle [open $::env(OUT).part w]
puts -nonewline $handle [join $out "\n"]
close $handle
file rename -force $::env(OUT).part $::env(OUT)
puts "top abstract: $::env(OUT) with an M5 ring of $ring um"
