if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "level netlist: FAIL no database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# A port buffer that the ECO adds leaves the port's old net, which bears the
# port's name, inside the buffer, and Verilog then reads that wire as the
# port. The copy's net gets a name of its own.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set other [$block findNet $name]
  if { $other ne "NULL" && $other ne [$bterm getNet] } {
    $other rename "${name}_inner"
    incr renamed
  }
}
puts "level netlist: $renamed nets renamed apart from their ports"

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
