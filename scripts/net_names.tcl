# Verilog gives instances and nets one name space, so a net that shares its
# name with an instance makes a netlist that does not read. Each such net
# gets the suffix _out.
# alone it reads ODB and writes OUT; the top's final report sources it in
# its own session
set standalone [expr { ![info exists ::net_names_in_session] }]
if { $standalone } {
  read_db $::env(ODB)
}
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  if { [$block findNet ${name}_out] ne "NULL" } {
    utl::error FLW 960 "net names: ${name}_out exists already"
  }
  $net rename ${name}_out
  incr renamed
}
utl::info FLW 961 "net names: $renamed nets renamed after instances"

# The port buffers of earlier ECO steps left the port on a net of another
# name, and write_verilog joins a port only to the net of its own name. Each
# port's net takes the port's name, as the ECO step now gives it.
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getName] eq $name } {
    continue
  }
  set other [$block findNet $name]
  if { $other ne "NULL" } {
    $other rename "eco_port_[regsub -all {[^A-Za-z0-9]+} $name _]_inner"
  }
  $net rename $name
  incr ports
}
utl::info FLW 962 "net names: $ports port nets renamed after their ports"

if { $standalone } {
  write_db $::env(OUT)
}
