# Verilog gives instances and nets one name space, so a net that shares its
# name with an instance makes a netlist that does not read. Each such net
# gets the suffix _out, and the database is written again.
read_db $::env(ODB)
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
utl::info FLW 961 "net names: $renamed nets renamed"

write_db $::env(OUT)
