# Threshold flavor swap

# Swap every logic cell of one ASAP7 flavor (L, R, SL) to the same cell in
# another. The flavors share footprints and pins, so no net changes.
proc swap_flavor { from to } {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp "^(.*_ASAP7_75t_)$from\$" $name -> stem] } {
      continue
    }
    set master [$db findMaster "$stem$to"]
    if { $master == "NULL" || ![$inst swapMaster $master] } {
      error "swap_flavor: [$inst getName] cannot change from $name to $stem$to"
    }
    incr swapped
  }
  puts "swap_flavor: $swapped cells from $from to $to"
  return $swapped
}
