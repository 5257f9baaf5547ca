if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "level netlist: FAIL no database"
  exit 1
}
read_db $::env(ODB)

# logic only: taps, fillers and decaps have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "level netlist: [[ord::get_db_block] getName] from $::env(ODB) to $::env(NETLIST)"
