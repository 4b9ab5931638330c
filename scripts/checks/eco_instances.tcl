# Instances of a database or DEF

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
puts "DESIGN [$block getName]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts "INST [$inst getName] [$master getName] [$master getType] $x $y [$inst getOrient]"
}
puts "END"
