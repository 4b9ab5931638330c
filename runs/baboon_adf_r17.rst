Run r17: both levels laid out again; the first timing ECO round's retry mended
==============================================================================

Run r16's build folder did not survive the machine's replacement, so run r17 is
``make signoff`` on a clean clone of ``0de9044`` with an empty build folder,
started at 23:18 on a 15-core machine with 47 GB. Its stage inputs are those of
r16 (``8b7c43d``). At 02:06 the top's first timing ECO round failed in its retry
of a pin without an access point (below); ``3c23e91`` mends that retry, the clone
was brought to it, and ``make signoff`` went on from the stamps at 02:10, with
``TOP_JOBS=10`` so that the base's signoff run would take less time. Figures that
involve the SRAMs rest on the typical-only fakeram Liberty with a 10% derate and
are estimates.

Slice
-----

The slice took 17 minutes to GDS at 4 threads and its views under a minute. Its
signoff run, at 3 jobs beside the top's flow, took 8 minutes and repeats r14's
and r16's figures exactly:

.. code-block:: text

   figures: synth_cells=4993 die_area_um2=9951.7 core_area_um2=9461.8 cell_area_um2=998.28 wire_length_um=49641 power_mw=22.207 period_ns=1.111 setup_slack_ns=0.11388 hold_slack_ns=0.018828 timed_endpoints=4778 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The second start at 02:10 kept every stage by its stamp and ran the signoff run
again (7 minutes), with the same figures and verdict.

Top to the routed base
----------------------

The top's flow ran at 12 threads from 23:36. Synthesis gives 21,809 cells.
Synthesis to detailed placement took 8 minutes, the tree step 6 and the global
route with the clock slew repair 13. The global route used 5.14% of the resources
with no overflow, and the repair printed r15's and r16's lines to the line (11
buffers sized up, 44 inserted, at most 40.9 ps at SS on every clock net, an
estimate on the global route). The stage's report reads setup +30.19 ps and hold
+14.19 ps, as on r16.

Detailed routing began at 00:02 and took 66 minutes (23.0 GB peak). Its passes
ended with 14,191, 3,192, 2,726, 103, 4 and 0 violations, and 349,894 um of wire.
The first pass differs from r16's (10,853 violations), so with the same guide and
12 threads the router parted from r16's on this machine, and the routed base is a
new layout. The flow's final report (OpenRCX parasitics, both corners in one
session), written at 01:15, reads:

.. code-block:: text

   worst slack max -3.80   (SS: u_issue.g_entry[12].stored_slice[7] to u_issue.grant_b[5], r16's endpoint)
   tns max -19.80
   hold +3.67 ps           (FF: u_issue.g_hold[6].stored_job[9] to u_issue.grant_a[28])

These are the routed base's figures before the timing ECO rounds.

Signoff's rtl check on the routed base
--------------------------------------

``signoff run signoff/baboon_adf.toml --only rtl -D variant=base -j 2`` on the
base's 6_final.odb, in a scratch folder beside the timing ECO round, passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 123 s
   registers: 4095 of 4103 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 8 of 13082 compare points rest on 20000 random cycles (u_regport.g_staging[2].value[24], ... and 5 more)

This is the netlist before the timing ECO rounds, which add, resize and move
cells but keep every register; the judged netlist (variant ``eco_vt``) is not yet
checked, nor the ECO revision's.

The first timing ECO round
--------------------------

On signoff's extraction of the routed base the round read setup -3.80 ps and hold
-11.61 ps (both corners in one session), buffered 8 nets over the slew limit at
their drivers, and repaired to setup +25.47 ps and hold +15.00 ps before routing
(15 buffers and 23 resizes for setup, 102 hold buffers): 315 cells added, 354
changed or moved, and the wires of 11,379 nets dropped around them. Its detailed
route ended its first two passes with 20,165 and 2,622 violations, and in the
third stopped on:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatch.lookup_verdict\[9\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 237 eco: detailed route failed on u_dispatch.lookup_verdict\[9\]$_DFF_P_, which is not an instance: DRT-1231

The round's retry, which drops the named cell's nets and routes again, looked the
instance up with the name's escapes stripped, and odb keeps them: a session on
the routed base found ``u_dispatch.lookup_verdict\[9\]$_DFF_P_`` as printed and
nothing without the escapes. ``3c23e91`` looks the name up as printed first, as
eco_function.tcl does (eco_final.tcl and eco_slew.tcl already did). The second
start repeated the round's lines to the error, then:

.. code-block:: text

   eco: attempt 1 stopped at u_dispatch.lookup_verdict\[9\]$_DFF_P_ without an access point; its nets dropped

Not reached
-----------

The retry's route ended its first three passes with 23,278, 4,872 and 4,118
violations (the first beside a CI run), and was in its fourth pass at 04:06, when
the record was written; the run ended with the session. Not run: the rest of the
timing ECO rounds and the threshold-voltage round, the base's signoff run and own
checks on the judged layout (check-clocks and check-flat among them), signoff's
rtl check on the final netlists, the ECO revision's build, count, proof, frozen
list and signoff run, and the hand-off views. The last finished layout of the top
is still run r14's (stage inputs of ``9eee4d6``).

The project's clock check on the routed base
--------------------------------------------

``check_clocks.py --require-top --level baboon_adf`` with ``CHECKS_TOP_VARIANTS=base``
on the base's 6_final.odb and the flow's SPEF, in a scratch folder, passes at every
corner and in both modes (the shift mode reads the same):

.. code-block:: text

   check-clocks: baboon_adf  func   slow      240.3..276.2       19.1     356.5/-324.5        40.4/60        0
   check-clocks: baboon_adf  func   fast      150.2..163.3        8.3     249.9/-219.6        37.4/60        0
   check-clocks: baboon_adf  func   typ       183.0..202.7       12.2     287.3/-256.4        37.6/60        0
   check-clocks: PASS (baboon_adf)

The worst pin at every corner is u_ingress0.landing_first[15]'s clock pin. This is
the layout before the timing ECO rounds, which move port registers between leaves
and swap clock loads, so the judged layout must be checked again.
