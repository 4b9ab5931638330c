# Netlist of a placed database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Rename instances that share a name with a net, which Verilog forbids.
# The database itself is not written back.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] != "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "RENAMED $renamed"

write_verilog $::env(CHECK_NETLIST)
puts "NETLIST written"
