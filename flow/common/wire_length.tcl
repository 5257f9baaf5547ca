# repeaters on long wires at a level that sets MAX_WIRE_LENGTH. The flow's
# own calls of repair_design take no such limit, so the command is wrapped
# once in each step that sources this file.
if { [info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""
     && [info commands ::repair_design_stock] eq "" } {
  rename ::repair_design ::repair_design_stock
  proc ::repair_design { args } {
    ::repair_design_stock -max_wire_length $::env(MAX_WIRE_LENGTH) {*}$args
  }
}
