# Scan flop replacement

# Replace every DFFHQN flop by the SDFH flop of the same drive and flavor.
# SDFH has no twin with a Q output, so a DFFHQx4 stops the run. The scan
# enable of each new flop goes to the enable port, and its scan input stays
# open until the chains are stitched.
proc replace_scan_flops { {enable_port scan_en} } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if { $enable_term == "NULL" } {
    error "replace_scan_flops: no port $enable_port"
  }
  set enable_net [$enable_term getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  # Collect the flops first, because replacing them changes the list
  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match DFFHQx* $master_name] } {
      error "replace_scan_flops: [$inst getName] is $master_name, which has no scan twin"
    }
    if { [regexp {^DFFHQNx\d+_ASAP7_75t_} $master_name] } {
      lappend flops $inst
    }
  }

  set replaced 0
  foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_master_name [string map {DFFHQN SDFH} $master_name]
    set scan_master [$db findMaster $scan_master_name]
    if { $scan_master == "NULL" } {
      error "replace_scan_flops: no master $scan_master_name for $name"
    }

    # Note the signal connections
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orientation [$inst getOrient]

    # Rebuild the instance under its own name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if { $status != "NONE" } {
      $scan_inst setOrient $orientation
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr replaced
  }

  puts "replace_scan_flops: $replaced flops replaced, scan enable on $enable_port"
  return $replaced
}
