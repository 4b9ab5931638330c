# Slice clock trim

proc slice_instances { } {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend slices $inst
    }
  }
  return $slices
}

# Put a buffer right in front of an instance's clock pin. The buffer and its
# output net get different names, because SPEF would read a node of the net as
# a pin of the buffer.
proc delay_clock_pin { inst pin_name name master } {
  set block [ord::get_db_block]
  set pin [$inst findITerm $pin_name]
  set box [$pin getBBox]
  set input [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc delay_slice_clock { inst name master } {
  delay_clock_pin $inst core_clk $name $master
}

# Delay each slice clock pin, one buffer at a time, until the slice's pin
# arrival plus its view's insertion reaches the registers' mean arrival at the
# slow corner. The tree builder leaves the slices early, and a buffer is the
# only way to move them later.
proc balance_slice_clocks { {tolerance 10.0} {rounds 12} } {
  set insertion [lindex [slice_insertion slow] 1]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [expr { [mean_clock_arrival core_clk slow] - $insertion }]
    set delayed 0
    foreach inst [slice_instances] {
      set name [$inst getName]
      if { [pin_clock_arrival $name/core_clk slow] + $tolerance < $target } {
        delay_slice_clock $inst slice_clock_${name}_$round BUFx4f_ASAP7_75t_L
        incr delayed
      }
    }
    puts [format "slice clocks: round %d, target %.1f ps, %d slices delayed" $round $target $delayed]
    if { $delayed == 0 } {
      return
    }
  }
  utl::warn FLW 20 "slice clocks not balanced after $rounds rounds"
}
