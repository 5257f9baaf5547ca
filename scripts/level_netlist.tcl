if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "level netlist: FAIL no database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# A port buffer that the ECO adds leaves the port's old net, which bears the
# port's name, inside the buffer, and write_verilog joins a port only to the
# net of its own name. In this copy, the inner net is renamed and the port's
# net takes the port's name.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getName] eq $name } {
    continue
  }
  set other [$block findNet $name]
  if { $other ne "NULL" } {
    $other rename "${name}_inner"
  }
  $net rename $name
  incr renamed
}
puts "level netlist: $renamed port nets renamed after their ports"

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
