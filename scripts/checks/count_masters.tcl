# Cell count by master

if { [info exists ::env(CHECK_DB)] } {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}

# count every instance by master
set block [ord::get_db_block]
array set count {}
array set kind {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![info exists count($name)] } {
    set count($name) 0
    set kind($name) [$master getType]
  }
  incr count($name)
}

puts "DESIGN [$block getName]"
foreach name [lsort [array names count]] {
  puts "MASTER $name $kind($name) $count($name)"
}
puts "END"
