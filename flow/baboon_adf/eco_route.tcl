# Routing of a timing ECO round, each attempt in a session of its own

# A round drops the wires of the nets that it changes, and the router draws
# them again. The router can stop on a pin that it finds without an access
# point (DRT-1231), on a cell whose wires were kept; that cell's nets are then
# dropped as well and the route runs again. A detailed route that stopped
# leaves its violation markers in its session, and a second detailed_route in
# that session carries them as violations that it never checks again, so it
# cannot clear them. Each attempt therefore runs in an OpenROAD session of its
# own, from the round's database as it stood before routing, with every net
# dropped so far.

source $::env(TOP_FLOW_DIR)/grid_vias.tcl

# eco_route ROUND ATTEMPTS ?KEEP? ?SPEF?: called in the round's session once
# its edits are legalized, the wires of its changed nets dropped and its SDC
# written as 6_1_fill.sdc. Each attempt writes the database as
# 6_0_ROUND_unrouted.odb and routes it in a new session (log
# logs/6_0_ROUND_route_N.log, copied into the round's log), which writes
# 6_1_fill.odb, routed, filled and connected. At most ATTEMPTS routes run.
# When a route stops at a cell, ON_STOP "cell" drops that cell's nets but
# those of the signal types in KEEP (CLOCK, say), and "all" drops the wires of
# every net but the clock nets, and at a later stop the clock nets' too, so
# that a new route draws them as the base's route did. A stop where no wire
# is left to drop fails, since a new route would stop in the same way. With SPEF, the route's session also writes the extracted
# parasitics of the written layout there (RCX_RULES), which the round's
# session can read, since the two databases share every net.
proc eco_route { round attempts { keep {} } { spef "" } { on_stop cell } } {
  set block [ord::get_db_block]
  set unrouted 6_0_${round}_unrouted.odb
  set script [file join $::env(OBJECTS_DIR) ${round}_route.tcl]
  set stream [open $script w]
  puts $stream "source \$::env(SCRIPTS_DIR)/load.tcl"
  puts $stream "source \$::env(TOP_FLOW_DIR)/eco_route.tcl"
  puts $stream [list eco_route_session $round $unrouted $spef]
  close $stream
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
  for { set attempt 1 } { 1 } { incr attempt } {
    write_db $::env(RESULTS_DIR)/$unrouted
    set log [file join $::env(LOG_DIR) 6_0_${round}_route_$attempt.log]
    puts "$round: route attempt $attempt in a session of its own (log [file tail $log])"
    flush stdout
    set failed [catch { exec {*}$::env(OPENROAD_CMD) -no_splash $script >& $log } message]
    set stream [open $log]
    set text [read $stream]
    close $stream
    puts $text
    if { !$failed && [regexp -line {^eco_route: done$} $text]
         && [file exists $::env(RESULTS_DIR)/6_1_fill.odb] } {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $text]
    if { $attempt >= $attempts || [llength $pins] == 0 } {
      error "$round: route attempt $attempt failed (logs/[file tail $log])"
    }
    if { $on_stop eq "all" } {
      # Every signal net's wires first, and the clock nets' only at a later
      # stop, since the tree's wires were drawn and timed with it
      set dropped 0
      foreach types {SIGNAL CLOCK} {
        foreach net [$block getNets] {
          if { [$net getSigType] ni {POWER GROUND} && ($types eq "CLOCK" || [$net getSigType] ne "CLOCK")
               && [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
            incr dropped
          }
        }
        if { $dropped > 0 } {
          break
        }
      }
      if { $dropped == 0 } {
        error "$round: route attempt $attempt stopped with no wire kept (logs/[file tail $log])"
      }
      puts "$round: attempt $attempt stopped at a pin without an access point; wires of $dropped\
        [expr { $types eq "CLOCK" ? "nets, the clock nets'," : "signal nets" }] dropped"
      continue
    }
    # The router prints the database's names, whose bus brackets are escaped
    # (u_dispatch.lookup_verdict\[9\]$_DFF_P_): a name is looked up as
    # printed, and without the escapes only if that finds nothing
    set dropped 0
    foreach {match inst_name} $pins {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map [list "\\" ""] $inst_name]]
      }
      if { $inst eq "NULL" } {
        error "$round: route attempt $attempt stopped on $inst_name, which is not an instance"
      }
      set before $dropped
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni [concat POWER GROUND $keep]
             && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr dropped
        }
      }
      puts "$round: attempt $attempt stopped at $inst_name without an access point; wires of its [expr { $dropped - $before }] nets dropped"
    }
    if { $dropped == 0 } {
      error "$round: route attempt $attempt stopped where no wire is left to drop (logs/[file tail $log])"
    }
  }
}

# eco_route_session ROUND UNROUTED SPEF: one attempt, in a session that holds
# nothing else. Routes UNROUTED (in results/), stops on any violation that the
# route left (reports/ROUND_route_drc.rpt), finishes as eco_finish does, and
# writes SPEF if it is not empty.
proc eco_route_session { round unrouted spef } {
  load_design $unrouted 6_1_fill.sdc
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose
  set report $::env(REPORTS_DIR)/${round}_route_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  set stream [open $report]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $violations > 0 } {
    error "eco_route: the route left $violations violations (reports/[file tail $report])"
  }
  eco_finish
  if { $spef ne "" } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  puts "eco_route: done"
}

# eco_finish: fills the rows of the routed database, connects every supply
# pin and writes 6_1_fill.odb
proc eco_finish { } {
  filler_placement $::env(FILL_CELLS)

  # Connect every supply pin, the spares' too, which global_connect skips
  # while they are dont_touch
  set untouched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  check_placement

  # Remove the supply vias that a trimmed M8 strap at the notch covers only in
  # part, also on databases whose grid was built before post_pdn.tcl did it
  remove_partial_grid_vias
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
