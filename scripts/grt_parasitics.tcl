proc fail { message } {
  puts stderr "grt parasitics: FAIL $message"
  exit 1
}

foreach name {ODB SDC LIB_FILES OUT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(SDC) $::env(LIB_FILES)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the router's own estimate of every routed net, written as SPEF beside the
# netlist of the same database
if { [catch { estimate_parasitics -global_routing -spef_file $::env(OUT).spef } message] } {
  fail "no global route in $::env(ODB): $message"
}
write_verilog $::env(OUT).v
set nets [llength [[ord::get_db_block] getNets]]
puts "grt parasitics: $nets nets of $::env(ODB) written to $::env(OUT).spef"
