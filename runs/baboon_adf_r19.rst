Run r19: the timing ECO rounds' routes in sessions of their own
================================================================

Run r18 stopped in the first timing ECO round (``make top-eco``): after two
stops on a pin without an access point (DRT-1231), its third route repeated
4,835 violations in every pass to the end. Run r19 is ``make signoff``
(``TOP_JOBS=10``) on a clone of main, with its build folder linked to r18's,
which the machine kept, so the slice and the top's stages up to the routed base
were taken from r18 by their stamps. It started at 23:40 at ``dfdf9be``, was
stopped at 00:19 and started again at ``6dd8d59`` (both below), on a 15-core
machine with 47 GB. Figures that involve the SRAMs rest on the typical-only
fakeram Liberty with a 10% derate and are estimates.

Why the retried route stalled
-----------------------------

A detailed route that stops with an error leaves its violation markers in the
OpenROAD session, and the next ``detailed_route`` in that session counts them
again and never checks them. r18's first timing ECO round shows it in its
logs:

.. code-block:: text

   route  first pass at 10%   markers left by the route before
   1      1,618               -
   2      4,143               2,491 (route 1 stopped at 10% of its third pass)
   3      6,495               4,835 (route 2 stopped at 40% of its third pass)

The third route then read exactly 4,835 violations from its 15th pass to its
64th. The last round's retry on r18 began the same way (521 at 10% of its first
pass, after 446 left by the stopped route). The same stall was recorded on run
r6, whose ECO revision's second route ended with 239 violations after 60
passes without progress.

``dfdf9be`` and ``0ab3b09`` run each route of the ECO rounds, of the ECO
revision's script and of its slew stage in an OpenROAD session of its own
(``flow/baboon_adf/eco_route.tcl``): the round writes its database before
routing, a new session routes it, checks the route's report, fills, connects
the supplies and writes the layout, and after a DRT-1231 stop the round drops
the wires it names and starts a new session. On ORFS's gcd on asap7, outside
the repository, a session that stopped with a DRT-1231 line was followed by one
that routed the design to 0 violations.

Why the first round's route stopped
-----------------------------------

With the sessions apart, r19's first round repeated r18's to the violation: 316
cells added, 352 changed or moved, the wires of 11,282 nets dropped, and its
first route's first pass and the first 30% of its second gave r18's counts. In its database before routing, the
first cell that r18's route stopped at, u_rob1.g_slot[14].stored_verdict[10],
had kept the wires of all five of its nets and lay 8.6 um from the nearest
changed cell; the second, u_dispatch.lookup_verdict[9], stopped at its SI pin,
whose net was kept, while its QN and SE nets had been dropped. The route of
part of the layout stopped at pins of kept nets on runs r2, r6, r17 and r18,
while r18's base route of every net ended with no violation and no such stop.
That route was stopped before its third pass.

``6dd8d59`` makes the first round drop the wires of every net, the clock nets'
too, and route the whole layout again in one session. The last round still
routes only the nets whose pins changed; after a DRT-1231 stop it drops every
wire and a second session routes the whole layout.

The first timing ECO round
--------------------------

The run at ``6dd8d59`` took the slice and the top's stages to the routed base
from r18's stamps, and the slice's signoff run repeated r14's to r18's figures
(SIGNOFF PASS, 28 passed). On signoff's extraction of the routed base the first
round read setup -0.39 ps and hold -10.82 ps and repaired as on r18 (316 cells
added, 36 changed or moved, setup +25.15 ps and hold +15.00 ps in its own
timing), then dropped the wires of all 23,871 routed nets. Its route, in one
session at 12 threads, had no overflow at the global route and ended with no
violation after seven passes (76 minutes, 24.0 GB peak, 356,139 um of wire):

.. code-block:: text

   passes: 13,836, 3,266, 2,510, 100, 10, 10, 0 violations

The flow's final report of that layout (both corners in one session) read setup
-30.49 ps (u_ingress1.port_arrival[1] to u_issue.entry_lookup[309]) and hold
-24.83 ps (u_ingress0.port_endpoint[1] to port_endpoint[3]), against -0.39 and
+2.35 on the base. On the hold path, net8284, the clock net into
clock_slew_2_429732, read 132.7 ps of slew at FF.

The last round and the threshold-voltage round
----------------------------------------------

On signoff's extraction of that layout, the last round moved the same two port
registers as on r18, removed the same four clock buffers, swapped 4 drivers to
SLVT, buffered 12 long nets halfway and repaired to setup +0.46 ps and hold
+2.02 ps in its own timing (14 cells added, 5 resized, 4 removed, the wires of 17
nets dropped). Its route of those nets, in a session of its own, did not stop
and ended with no violation after five passes (1,128, 655, 637, 16, 0). The flow's
final report read setup -5.08 ps and hold -1.50 ps. The threshold-voltage round
swapped 6 cells to SLVT (none undone; SLVT 2,868 of 24,361 core cells) and the
final report then read setup +5.69 ps and hold -1.50 ps. After its swaps, that
round's own session printed a worst setup slack of -1,385.80 ps and a TNS of
-163,992.81 ps, while its per-swap lines and the final report, in a new
session, read positive slack; the cause was not looked into.

Signoff run of the top
----------------------

``signoff run signoff/baboon_adf.toml`` on the threshold-voltage round's layout
(``make signoff``'s step, 33 minutes at 10 jobs, the first 11 beside the ECO revision's build):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 86.161 ps (at most 60), u_ingress1.port_arrival[2]$_DFF_P_/CLK; 4 of 4058 pins over
   OPEN  ir           0 of 2 items passed   (drop/VDD 1.9676 %, drop/VSS 2.0626 %: the pending 'tool:' rows)
   FAIL  record       16 of 17 items passed
         fail wire_length_um: 3.5469e+05, recorded as 3.6506e+05 (within 7.3e+03)
   SIGNOFF FAIL baboon_adf (not signed off): 28 passed; failed: clocks, record; open: ir; not applicable: frozen, antenna, rebuilt

Slack passes every corner and mode: setup +5.69 ps at SS
(u_issue.g_entry[9].stored_slice[6] to u_issue.grant_b[18]), hold +0.013 ps at
FF (ing1_hdr[32] to u_ingress1.port_endpoint[4]) and +10.31 ps at SS; port skew
at SS is 31.7 ps (at most 55.5). drc, lvs, rtl, equiv, gatesim, bench,
coverage, mutants, routing, electrical and power pass. The IR rows repeat the
figures of every run since r3, so the 'tool:' reason stands.

The four clock pins over the limit are the loads of net8280 (u_ingress1's
port_arrival[0] to [2] and port_slot[1]). An openroad session at TT with
signoff's SPEF of each layout reads net8280 so:

.. code-block:: text

   routed base (pre-ECO SPEF):  wire 5.54 fF,  slew 14.3 ps at port_arrival[2]/CLK, no register clock pin over 60 ps
   r19's judged layout:         wire 19.37 fF, slew 86.2 ps at port_arrival[2]/CLK, four pins over 60 ps

The first round's route of every net drew that clock net again, three and a
half times as long. ``9774a2f`` makes the round keep the clock nets' wires
(run r20). The record item fails because the layout is new; r14's figures stay
in runs/signoff.csv, since no layout of the committed stage inputs has been
judged.

Own checks of the base
----------------------

``make -k checks CHECKS_TOP=--require-top`` (``make signoff``'s step) on the same
layout: check-xreset, check-vt, check-util, check-scan (2 slice chains and 20
top chains shifted) and check-ir pass; check-ir reads 0.793% on VDD (5.55 mV at
max_length8277) and 1.251% on VSS. check-clocks fails at every corner on the
same four pins only (88.2 ps at SS, 86.0 at FF, 86.2 at TT at
u_ingress1.port_arrival[2]'s clock pin), with skew 22.1 ps at SS over 4,161
clock pins. check-flat meets setup (+5.7 ps at SS) and hold (+10.3 ps at SS,
+0.0 ps at FF, 0 violating endpoints) across both levels and fails on the same
clock pins (86.2 ps at TT). r14's worst tree pin, clkbuf_leaf_0_core_clk/A at
87.6 ps, is not among the pins over the limit on this layout.

Not reached
-----------

The ECO revision's build was stopped in its first route session at 03:06, to
give the machine to run r20, so the ECO revision was not built or judged in
this run. The base's hand-off views were written (03:47). ``make signoff`` then
ended so, and make exited with 2:

.. code-block:: text

   signoff: 03:47:50 adf_slice: SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: 03:47:50 baboon_adf: SIGNOFF FAIL baboon_adf (not signed off): 28 passed; failed: clocks, record; open: ir; not applicable: frozen, antenna, rebuilt
   signoff: 03:47:50 failed: top-signoff checks top-eco-rev

runs/signoff.csv is not renewed from this layout, and the pictures in runs/ are
still r14's.
