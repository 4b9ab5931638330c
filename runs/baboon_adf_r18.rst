Run r18: the last timing ECO round's idle clock buffers; the top laid out again
=============================================================================

``make signoff`` on a clean checkout of ``61e1cbc`` stopped in the top's last
timing ECO round (``make top-eco-final``) with:

.. code-block:: text

   [ERROR DRT-0222] Pin clock_slew_2_429732/Y is not visited by any guide
   Error: eco_final.tcl, 450 eco_final: detailed route failed: DRT-0222

so neither revision of the top was judged. The machine's build folder from run
r17 did not survive, so run r18 is ``make signoff`` (``TOP_JOBS=10``) on a clean
clone of ``61e1cbc`` with an empty build folder, started at 17:11 on a 15-core
machine with 47 GB. The clone was brought to ``6881dac`` (the mend below) at
17:27, before the top's flow began, so the run's stage inputs are those of
``6881dac``. Figures that involve the SRAMs rest on the typical-only fakeram
Liberty with a 10% derate and are estimates.

Cause of DRT-0222
-----------------

The global route's clock slew repair (``flow/baboon_adf/clock_slew.tcl``) put
the BUFx24 ``clock_slew_2_429732`` halfway to a far clock repeater that was the
only load of its net. r18's route stage printed it as on r15, r16 and r17:

.. code-block:: text

   net8284    90.9 ps at wire8284/A: clock_slew_2_429732 at (108.0, 184.5) takes 1 loads

An openroad session on r18's routed base (variant ``base``, 6_final.odb) reads
the chain below it:

.. code-block:: text

   clock_slew_2_429732 (BUFx24_ASAP7_75t_L) drives clock_slew_2_42_net9731: wire8284/A
   wire8284 (BUFx3_ASAP7_75t_SL) drives net8283: {u_ingress0.port_endpoint\[3\]$_DFF_P_/CLK}

The last round moves a port register whose clock arrives over 45 ps after the
mean to another leaf. Up to ``61e1cbc`` it then removed the register's old
driver when that was a buffer left without a load, and stopped there, so after
``u_ingress0.port_endpoint[3]`` moved, wire8284 went and clock_slew_2_429732
stayed with an output net that had no load. The global route gives such a net
no guide, and the detailed route stops on its one pin.

The same failure was made on a small block outside the repository: ORFS's gcd
on asap7, routed at 2 threads, then in a new session a buffer's only load moved
to the buffer's input net, both nets' wires dropped, ``global_route`` and
``detailed_route``:

.. code-block:: text

   [ERROR DRT-0222] Pin input14/Y is not visited by any guide         (as before the mend)
   idle clock buffers: 1 removed                                        (remove_idle_clock_buffers on the net first)
   ROUTE PASSED

``6881dac`` makes eco_final.tcl remove, after every move, each buffer left
without a load and every buffer above it that is then left so, with the proc
that the tree step already uses (``remove_idle_clock_buffers`` in
``flow/baboon_adf/slice_trunk.tcl``, which now returns the removed buffers'
names). In the session on r18's routed base, taking
``u_ingress0.port_endpoint[3]``'s clock pin off net8283 and calling the proc on
that net gives:

.. code-block:: text

   idle clock buffers: 2 removed
   removed: wire8284 clock_slew_2_429732
   nets with a driver and no load: 0

That session moved no register to another net and routed nothing; it shows the
removal on this layout, not the round.

Slice
-----

The slice took 20 minutes to GDS at 4 threads. Its signoff run, at 3 jobs beside
the top's flow, took 11 minutes and repeats r14's to r17's figures exactly:

.. code-block:: text

   figures: synth_cells=4993 die_area_um2=9951.7 core_area_um2=9461.8 cell_area_um2=998.28 wire_length_um=49641 power_mw=22.207 period_ns=1.111 setup_slack_ns=0.11388 hold_slack_ns=0.018828 timed_endpoints=4778 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top to the routed base
----------------------

The top's flow ran at 12 threads from 17:32. Synthesis gives 21,809 cells.
Synthesis to detailed placement took 11 minutes, the tree step 9 and the global
route with the clock slew repair 17; the repair printed r15's to r17's lines (11
buffers sized up, 44 inserted, 2 nets still over at 40.9 and 40.0 ps, an
estimate on the global route). Detailed routing took 75 minutes (23.6 GB peak)
and ended with 0 violations; its passes ended with 10,542, 2,895, 2,315, 135, 1,
1 and 0 violations, and 349,887 um of wire, so it parted from r17's in the first
pass and the routed base is a new layout. The flow's final report (OpenRCX
parasitics, both corners in one session) reads:

.. code-block:: text

   worst slack max -0.39   (SS: u_issue.window_count[1] to u_issue.age[96])
   hold +2.35 ps           (FF: u_issue.g_hold[9].stored_job[20] to u_issue.grant_b[39])

These are the routed base's figures before the timing ECO rounds.

The first timing ECO round
--------------------------

On signoff's extraction of the routed base the round read setup -0.39 ps and hold
-10.82 ps, buffered 9 nets over the slew limit at their drivers, and repaired to
setup +25.15 ps and hold +15.00 ps before routing: 316 cells added, 352 changed
or moved, and the wires of 11,282 nets dropped. Its route and the retries of a
pin without an access point (DRT-1231) went as follows, each pass 17 to 23
minutes at 12 threads (24.7 GB peak):

.. code-block:: text

   first route:  18,013, 2,398 violations, then DRT-1231 at u_rob1.g_slot\[14\].stored_verdict\[10\]$_DFF_P_/SI
   second route: 20,358, 4,923 violations, then DRT-1231 at u_dispatch.lookup_verdict\[9\]$_DFF_P_/SI
   third route:  22,454, 7,169, 6,611, 4,890, then 4,835 in every later pass to the end

Each retry drops the named cell's nets and runs the global route and the
detailed route again over the whole block, so each one costs about as much as
the first route. u_dispatch.lookup_verdict[9] was r17's stop too. The third
route ended with 4,835 violations (eco_route_drc.rpt: metal spacing, end-of-line
keep-out and shorts, most on M2, then M1 and M3), and the round printed ``eco: done``,
since it did not read the route's report. ``32974bd`` makes it stop there, as
the last round does; a tclsh run of the new lines on r18's report stops with
``the route left 4835 violations``. Why the route stalls at that count is not
yet found.

The last timing ECO round with the mend
---------------------------------------

Before ``32974bd``, make went on into ``make top-eco-final`` on that layout.
The round read the mean clock arrival of the 400 port registers at SS, moved two
late ones, and removed both chains of a slew buffer and a repeater:

.. code-block:: text

   eco_final: u_ingress0.port_endpoint\[1\]$_DFF_P_ 77.3 ps after the mean moved from net8281 to clock_slew_1_13_net9702 (15.0 um away, 502.5 ps)
   eco_final: u_ingress0.port_endpoint\[3\]$_DFF_P_ 90.1 ps after the mean moved from net8283 to clock_slew_1_13_net9702 (15.5 um away, 502.5 ps)
   idle clock buffers: 4 removed
   eco_final: wire8282 left without a load and removed
   eco_final: clock_slew_2_439733 left without a load and removed
   eco_final: wire8284 left without a load and removed
   eco_final: clock_slew_2_429732 left without a load and removed
   eco_final: 2 port registers moved to another leaf, 4 clock buffers removed
   eco_final: 8 drivers swapped to SLVT
   eco_final: 6 long nets buffered halfway
   eco_final: 6 cells added, 10 resized, 4 removed, wires of 9 nets dropped

Its detailed route read the guides without DRT-0222. Its first pass stopped at
50% (446 violations) on

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress1.landing_second\[39\]$_DFF_P_/SE does not have access point
   eco_final: attempt 1 stopped at u_ingress1.landing_second\[39\]$_DFF_P_ without an access point; its nets dropped

and the retry's route was at 30% of its first pass (668 violations) when the
run ended with the session. This round ran on the first round's layout with its
4,835 violations, so it would have had to clear them to pass its own violation
check, and its result would not have been a judged layout.

Not reached
-----------

The run ended with the session. Not run on a layout without router violations:
the last timing ECO round, the threshold-voltage round, the base's signoff run
and own checks on the judged layout, signoff's rtl check on the final netlists,
the ECO revision's build, count, proof, frozen list and signoff run, and the
hand-off views. The last finished layout of the top is still run r14's (stage
inputs of ``9eee4d6``).
