Run r20: the first timing ECO round with the clock nets' wires kept
===================================================================

Run r19's first timing ECO round drew every wire again, the clock nets' too,
and signoff's clocks check then failed at the four clock pins of net8280 (86.2
ps at TT), whose wire the route had drawn three and a half times as long as on
the base (runs/baboon_adf_r19.rst). ``9774a2f`` keeps the clock nets' wires in
that route. Run r20 is ``make top-eco-vt`` at ``9774a2f`` on a clone of main,
with a build folder copied from r18's and r19's (the slice and the top's stages
to the routed base, by their stamps; the ECO variants left out), started at
03:07 on the same machine as r19, beside r19's signoff run and own checks.
Figures that involve the SRAMs rest on the typical-only fakeram Liberty with a
10% derate and are estimates.

The first timing ECO round
--------------------------

The round repaired as on r18 and r19 (316 cells added, 36 changed or moved) and
dropped the wires of 23,037 nets, none of them clock nets:

.. code-block:: text

   eco: 316 cells added, 36 changed or moved, wires of 23037 nets dropped, 0 of them clock nets

Its route, in a session of its own at 12 threads, had no overflow at the global
route (380,497 um).
route (380,497 um) and ended with no violation after eight passes (79 minutes,
23.3 GB peak, 348,415 um of wire), without a stop:

.. code-block:: text

   passes: 14,972, 2,758, 2,136, 120, 3, 2, 2, 0 violations

The flow's final report (both corners in one session) reads setup +6.66 ps
(u_issue.busy[0] to u_issue.grant_b[23]) and hold +0.34 ps (ing0_hdr[50] to
u_ingress0.port_job[10]), against r19's -30.49 and -24.83 ps after its route of
every wire. ``check_clocks.py --level baboon_adf --db`` on this round's
6_final.odb, with the flow's SPEF, passes in both modes at every corner:

.. code-block:: text

   func slow: 6297 tree pins (4161 clock pins), latency 238.4 .. 276.1 ps, skew 20.8 ps, worst slew 42.1 ps at u_ingress0.landing_first[15]$_DFF_P_/CLK: pass
   func fast: latency 148.9 .. 163.3 ps, skew 9.8 ps, worst slew 39.4 ps at the same pin: pass
   func typ:  latency 181.4 .. 202.7 ps, skew 13.7 ps, worst slew 39.4 ps at the same pin: pass

This is the first round's layout, not the judged one, and the SPEF is the
flow's, not signoff's.

The last round
--------------

On signoff's extraction of that layout the last round read setup +6.66 ps and
hold +0.54 ps, moved the same two port registers as on r18 and r19 (75.4 and
89.4 ps after the mean of 481.6 ps, now 19.6 ps from it), removed the same four
clock buffers, swapped 9 drivers to SLVT and buffered 3 long nets halfway (3
cells added, 9 resized, 4 removed, the wires of 6 nets dropped). Its route
session started at 04:40 and was at 90% of its first pass (619 violations,
no stop) at 04:54, when this record was written.

Not reached
-----------

The run ends with the session: the last round's route, the threshold-voltage
round, the signoff run and own checks of the base, and the ECO revision's
build, count, proof, frozen list and signoff run.
