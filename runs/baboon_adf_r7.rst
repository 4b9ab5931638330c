Run r7: chain ends, ECO margin and a route-free last round
==========================================================

Run r7 is ``make signoff`` on a clean clone of ``7799b95`` on a newly set-up
machine, in a folder of its own. Once the slice's views were written, make was
stopped, the clone was moved to ``f6c41af`` and make was started again, so that
every stage of the top ran with two changes: the tree step keeps the scan chains'
ends near the registers' mean clock arrival, and the timing ECO keeps 25 ps of
setup margin in place of 10. Nothing that the slice's stages read had changed.
After the timing ECO stage had written its stamp, make was stopped and the rest
of its recipe was run by hand, with the same commands, as two jobs side by side.

The base signoff run of the timing ECO's layout (variant ``eco``) met setup, hold
and port skew and left two pins over the slew limit. The last ECO round
(``make top-eco-final``, variant ``eco_final``) was then changed to swap such
drivers to SLVT without drawing a wire (``df13fdb`` to ``88194a0``), run on that
layout, and the clone was moved to ``bd1a98b``, in which ``make signoff`` judges
the last round's layout again and the ECO revision starts from it. The base's
signoff run, checks and hand-off, and the ECO revision's layout, count, proof,
signoff run, checks and hand-off, were then run from that commit.

Figures rest on the slice views and on the fakeram Liberty, which is typical only
with a 10% derate, so every figure that involves the SRAMs is an estimate.

Chain ends
----------

On r6 the only port register outside the port skew limit was u_maint.operand[5],
58.4 ps late at SS against 55.5 ps. It was the first flop of scan chain 16, which
made it a port register, since signoff times scan_in[16] to its scan pin in every
mode. The chains are stitched along the tree with the latest clock arrivals first,
so that no shift hop goes into a later bin, and this order puts the latest register
of core_clk at the head of chain 16 and one of the earliest at the tail of chain 18.
The tree step's port register balance left the scan ports out, so it did not see
them.

flow/baboon_adf/chain_ends.tcl now replaces each chain end more than 25 ps from the
registers' mean at SS by a flop of the same chain within 10 ps of it, nearest to
the end that it replaces, and the hops into and out of it are repaired for hold with
the rest. The tree step of r7:

.. code-block:: text

   chain ends: chain 16 head u_maint.operand\[5\]$_SDFF_PN0_ at +59.8 ps from the mean,
               replaced by u_maint.mnt_set\[54\]$_SDFFE_PP0P_ at +5.6 ps
   chain ends: chain 18 tail u_maint.slice_op\[2\]$_SDFF_PN1_ at -31.7 ps from the mean,
               replaced by u_maint.operand_way\[1\]$_SDFF_PN0_ at +2.6 ps
   chain ends: chain 19 tail u_regport.reg_ack$_SDFFE_PN0P_ at -25.4 ps from the mean,
               replaced by u_regport.g_staging\[7\].value\[7\]$_DFF_P_ at +5.8 ps
   check_scan_chains: chain 16 traced, 1249 flops

The other five ends lay within 25 ps and were kept. The mechanics were first tried
on the slice's tree, with every end forced to move (both chains rewired and traced).

Base flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - r7
     - r6
   * - tree step, after repair (setup / hold)
     - +30.42 / +15.01 ps, 710 hold buffers
     - +30.42 / +15.01 ps, 708 hold buffers
   * - global route and repair (setup / hold)
     - +1.61 / +15.00 ps, overflow 0
     - +1.39 / +15.02 ps, overflow 0
   * - detailed route
     - 0 violations, 62 min, 22.7 GB peak
     - 0 violations, 77 min, 24.3 GB
   * - routed base, extracted (setup, slew pins over 320 ps)
     - -69.33 ps, 23 pins (worst 375.6 ps at _33471_/B)
     - -15.88 ps

The routed base's worst path ran from u_maint.command_start to u_maint.operand[43]
through two channel nets of 255 and 224 ps of slew. Those and the other slew
misses were repaired by the timing ECO, whose own timing read:

.. code-block:: text

   eco: 7 nets over the slew limit buffered at their drivers
   [INFO RSZ-0038] Inserted 17 buffers in 38 nets.
   [INFO RSZ-0051] Resized 40 instances: 9 up, 0 up match, 0 down, 31 VT
   [INFO RSZ-0032] Inserted 102 hold buffers.
   worst slack max 25.36
   worst slack min 15.00
   eco: 137 cells added, 182 changed or moved, 6143 cells within the halo, wires of 8298 nets dropped

Its route took 64 minutes at 12 threads (19,320 markers after the first pass,
0 at the end, 24.8 GB peak). With 25 ps of setup margin in place of 10, the
halo's untimed route left +9.4 ps of setup in signoff, where r6 read -3.3 ps.

Signoff run of the first round
------------------------------

A signoff run of the ``eco`` layout, stopped once slack, electrical and clocks
had been judged:

.. code-block:: text

   OPEN  electrical  fail slew/func/SS: 2 pins over; worst _37191_/Y 0.3396 ns (at most 0.32),
                       _37204_/Y 0.3312 ns (at most 0.32)
   FAIL  slack       fail pending/setup/*: nothing fails under the pending row ...: remove the row
   FAIL  clocks      fail pending/port_skew/func/*/core_clk: nothing fails under the pending row ...: remove the row

Setup read +9.4 ps at SS, and hold +7.6, +5.0 and +0.4 ps at SS, TT and FF (at
ing1_hdr[43]). The two pins over the slew limit are INVx2 drivers of u_slice4's
req_data inputs, whose nets were redrawn in the halo; two neighbours that the ECO
had buffered at their drivers (at 370.7 and 367.0 ps on the routed base) met.

Last ECO round
--------------

eco_final.tcl now swaps a driver whose output is over the slew target (315 ps) to
the SLVT flavor of its cell, which shares the layout, and routes only when it has
dropped a wire. Setup and hold are repaired only where they miss. On the ``eco``
layout, with signoff's parasitics of it:

.. code-block:: text

   eco_final: 0 port registers moved to another leaf, 0 clock repeaters removed
   eco_final: _37204_/Y at 331.2 ps, INVx2_ASAP7_75t_R swapped to INVx2_ASAP7_75t_SL, now 229.9 ps
   eco_final: _37191_/Y at 339.6 ps, INVx2_ASAP7_75t_R swapped to INVx2_ASAP7_75t_SL, now 233.4 ps
   eco_final: 0 cells added, 2 resized, 0 removed, wires of 0 nets dropped
   eco_final: no wire dropped, so the layout is not routed again

The first try stopped with EST-0104 at a halfway buffer after the swaps, since the
swaps had left the resizer's estimates inconsistent; the parasitics are now read
again after them, and with the target at 315 ps no net needed a halfway buffer.
The flow's final report of the round reads +9.39 ps of setup and no pin over the
slew limit.

Signoff runs
------------

The slice: SIGNOFF PASS (27 passed), with +113.9 ps of setup at SS and +18.8 ps of
hold at FF, as on r6. Its ``signoff run --release`` from the repository gives
SIGNOFF PASS (28 passed, the lock compared).

The top's first signoff run of the ``eco_final`` layout, with the pending rows of
r6, gave SIGNOFF FAIL. Slack, clocks and electrical failed only on their pending
rows, since nothing failed under them any more. Levels and record failed because
the slice's own run was missing: when make was stopped after the timing ECO's
stamp, it had just started the slice's signoff run, which empties its folder.
Without that run the slices counted with no power, so the power figure (7.6 mW)
and that run's IR drop (0.53% and 0.63%, at the top's own cells) leave the slices
out and are not results. The slice's run was then made again (SIGNOFF PASS), the
three pending rows and the flat timing row were removed, and the top was judged by
``signoff run --release`` from the repository.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - r7, ``eco_final``
     - r6, ``eco``
   * - setup, SS / TT / FF
     - +9.4 / +164.7 / +225.5 ps
     - -3.3 / +182.1 / +242.4 ps
   * - hold, SS / TT / FF
     - +7.6 / +5.0 / +0.4 ps (ing1_hdr[43])
     - +15.6 / +8.3 / +1.3 ps
   * - pins over the slew limit, SS
     - 0 (worst 309.5 ps at _37154_/Y)
     - 1 (327.3 ps)
   * - port registers over 55.5 ps, SS
     - 0 (worst 29.9 ps at u_rob0.filled[15])
     - 1 (58.4 ps)
   * - clock pins' slew at TT (signoff)
     - 34.2 ps
     - 39.1 ps
   * - cell area
     - 3,853 um2
     - 3,856 um2

Release runs
------------

Both release runs were made from the repository, so the lock was compared, on
r7's databases. The slice has no pending row, and the top's run read those of
``651b754`` (setup, slew, port skew and flat timing removed, the IR row kept):

.. code-block:: text

   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  ir  fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42) [open: tool: ...]
             fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855) [open: tool: ...]
   SIGNOFF FAIL baboon_adf (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

Under the release bars an open row fails, so the top's only failure is its IR
row. Levels, record (runs/signoff.csv unchanged, within its scales), DRC (2,124 s
at 8 jobs), LVS, gate simulation, mutants and faults pass. The power with the
slices is 185.3 mW (an estimate, as the SRAMs' power is).

Own checks
----------

check-xreset, check-vt (SLVT 10.6% at the top), check-util, check-scan,
check-clocks and check-flat pass on the ``eco_final`` layout. check-flat reads
+9.4 ps of setup at SS and +0.4 ps of hold at FF in the functional mode, as
signoff does, and the shift mode meets. check-ir read the power of the top run
without the slices' power, so its first figures are not results; it was run again
on the release run's power (see below).

ECO revision
------------

``make top-eco-rev`` ran on the ``eco_final`` layout of this run. Its layout script
reported:

.. code-block:: text

   eco_function: 212 spares used, 142 new cells
   eco_function: 19 base gates replaced by a form with one more input
   eco_function: repair added 26 cells
   eco_function: slow u_issue.hold*/D worst setup slack 69.8 ps, hold slack 118.0 ps
   eco_function: slow u_maint.point*/D worst setup slack 86.2 ps, hold slack 107.9 ps
   eco_function: slow u_maint.drained*/D worst setup slack 63.1 ps, hold slack 72.1 ps
   eco_function: fast u_maint.drained*/D worst setup slack 250.6 ps, hold slack 48.4 ps
   eco_function: 400 cells changed, wires of 4399 nets dropped

The slacks are the script's own timing at the patched registers on global-route
estimates, which are not signoff's. Its detailed route was in its eighth pass,
with one violation left at 90% of it (10,068, 1,441, 925, 44, 10, 8 and 8 after
the earlier passes),
and was then killed by the kernel for lack of memory (24.3 GB resident), because
the base's signoff run, its checks and a slice run were running beside it. The
count, the proof, the signoff run, the checks and the hand-off of the ECO revision
were therefore not run. An earlier route of the ECO revision on the first round's
layout was stopped when the judged layout changed to the last round's. The script's
count of 400 changed cells includes the 212 spares, which the count against the
200-cell limit does not take as added.

What failed or is unchecked
---------------------------

- Static IR drop at the top stays open in signoff's analysis (1.97% and 2.06% at
  the slices' single nodes). check-ir, on the power of the release run, reads
  0.668% on VDD and 0.703% on VSS, the worst at the top's own cells, and at most
  0.38% at a slice. Its first run read the power of the top's first signoff run,
  which had no slice power, and is not a result.
- Hold at FF meets by 0.4 ps at ing1_hdr[43]; nothing was done to widen it.
- The ECO revision is not judged (see above), and no release run of it was made.
- The first ECO round's halo of 2 um still took 8,298 nets into an untimed route,
  which cost 16 ps of setup. The margin covered it on this run; the halo itself
  was not changed.
