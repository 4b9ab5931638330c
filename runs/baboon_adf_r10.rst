Run r10: make signoff side by side on a clean clone, and an open after a pin swap
=================================================================================

Run r10 is ``make signoff`` on a clean clone of ``9ba9b03``, the first commit in
which make signoff runs its steps side by side (scripts/make_signoff.sh), in a
folder of its own with an empty build folder. The clone lay beside the
specification's lock, so signoff's lock check compared it. It was started at
11:20. At 15:15 the top's last ECO round stopped on an open net that the timing
ECO had left, so nothing of the top was judged. The timing ECO script was mended
(``4538477``), the clone was moved to that commit, and make signoff was started
again at 15:21, with the stamps keeping every stage before the timing ECO.

Figures that involve the SRAMs rest on the typical-only fakeram Liberty with a 10%
derate and are estimates.

Slice
-----

The slice's flow took 19 min 49 s at 4 threads and its views 54 s. Its signoff run
went on beside the top's flow at 3 jobs and took 10 minutes; its release run
followed by hand at 3 jobs, with its own output folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   figures: synth_cells=4993 ... setup_slack_ns=0.11388 hold_slack_ns=0.018828
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   (release run) SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's routed netlist (6_final.v) and its LEF and slow Liberty are byte for byte
those of run r7. After the clone was moved, the slice's stages and views were up to
date by their stamps, and its signoff run was repeated beside the timing ECO
(SIGNOFF PASS, 28 passed, 8 minutes).

Top: base flow
--------------

Synthesis to detailed placement took 10 minutes, the tree 10, global routing 10
and detailed routing 97 (1 h 37 min at 12 threads, 23.0 GB peak; a CI dry run ran
beside it, niced, for its first 25 minutes). The flow's databases from synthesis to
detailed placement have the same hashes as run r7's (ORFS's log summary). The tree
step's database has another hash, though its DEF, written from both runs, is the
same byte for byte; from there the runs part: the detailed route's first pass left
13,344 violations against r7's 13,148, and it needed more passes. The cause of the
difference in the tree step's database was not traced. The flow's final report on
its own extraction: worst setup slack -66.7 ps, total -898.8 ps (r7: -69.3 ps,
-1,187.3 ps).

Top: timing ECO and its open net
--------------------------------

The timing ECO (``make top-eco``, eco.tcl of ``9ba9b03``) timed the routed base on
signoff's parasitics (worst setup -66.70 ps, hold +3.87 ps), repaired it (setup
+25.51 ps and hold +15.00 ps on its own timing) and routed the changes in 65 minutes
to no violation:

.. code-block:: text

   eco: 7 nets over the slew limit buffered at their drivers
   eco: 153 cells added, 183 changed or moved, 6363 cells within the halo, wires of 8442 nets dropped
   [INFO DRT-0199]   Number of violations = 0.

The last round (``make top-eco-final``) starts with signoff's extraction of that
layout, which failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 77 s
           fail SS: 1 of 23765 loaded nets have no or partial parasitics (unrouted or open?): net7857
   make[1]: *** [mk/flow.mk:176: top-eco-final] Error 1

net7857 runs from wire7858/Y to _33329_ (OA211x2), _33638_, _33327_ and place7166.
In the routed base it met _33329_ at pin C; after the ECO it met pin B: repair_timing
had swapped the OA211's equivalent inputs B and C. The script dropped the wires of
nets on new, resized or moved cells and of every cell within 2 um of one, but
_33329_ kept its master and place and lay in no such halo, so net7857 kept its old
wire. The router trimmed the branch that ran to C, which now belongs to another net,
and left B without a wire; it reports no open, and its last pass read no violation.
The extraction's SPEF of net7857 lists four pins, without _33329_/B.

A comparison of every signal net's pins in the routed base and in the ECO layout
found 154 nets whose pins changed, 12 of them with the same cells (pin swaps). All
but net7857 lay in a halo and were routed again. Run r7's timing ECO had repaired
another set of paths (137 cells added) and met no such case.

``4538477``: eco.tcl records every signal net's pins before repair and, after
legalization, also drops the wires of each net whose pins changed, which covers a
pin swap and a buffer that repair removes. On the second attempt the ECO repaired
the same cells and dropped one more net:

.. code-block:: text

   eco: 1 more nets whose pins changed on unchanged cells
   eco: 153 cells added, 183 changed or moved, 6363 cells within the halo, wires of 8443 nets dropped

Second attempt
--------------

The timing ECO of the second attempt repaired the same cells as the first (on its
own timing: setup +25.51 ps, hold +15.00 ps) and routed them in 66 minutes to no
violation. The last round's extraction of its layout passed this time, with every
net whole:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 71 s

On those parasitics the layout missed setup by 9.67 ps (total -32.48 ps, 4
endpoints at u_maint.operand[*]), with hold at +11.45 ps. The ECO's own timing had
read +25.51 ps before its route, so 35 ps went between its estimates and
signoff's extraction of the routed halo (run r6 lost 14 ps; run r7 kept +9.4 ps). The last round, which repairs setup only where it misses, read:

.. code-block:: text

   eco_final: _37204_/Y at 333.9 ps, INVx2_ASAP7_75t_R swapped to INVx2_ASAP7_75t_SL, now 229.6 ps
   eco_final: net5871, 1 pins over 315 ps (worst 389.5 ps), buffered at (133.4, 291.7) halfway from its driver
   eco_final: eco_slew_net_09015, 1 pins over 315 ps (worst 366.3 ps), buffered at (134.5, 284.4) halfway from its driver
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   worst slack max 0.74
   worst slack min 11.45
   eco_final: 2 cells added, 3 resized, 0 removed, wires of 4 nets dropped

Its own setup slack of +0.74 ps after repair is timed on the extracted wires, with
estimates for the four rerouted nets, so it leaves no margin for their route. That
round compares every net's pins, so its pin swap had its nets dropped.

When this record was written (16:45), the last round's route was running; the
top's signoff run, the own checks, the hand-off and the ECO revision's branch of
this run had not started, so this run gives no verdict of the top yet.

What failed or is unchecked
---------------------------

- The top of run r10 was not judged in this record: see Second attempt.
- The timing ECO's 25 ps of setup margin did not cover its halo's route on r10
  (-9.67 ps in signoff's extraction), and the last round's repair leaves +0.74 ps
  on its own timing.
- The first attempt's top was not judged: its last ECO round stopped on the open
  net, so make signoff failed after 3 h 55 min.
- The runs of r7 and r10 part at the tree step's database, whose DEF is the same;
  the cause was not traced, so a rerun at 12 threads is not known to repeat a
  layout exactly from the tree step on.
- make signoff from a clean clone takes longer than a working session: the slice
  and the top's base flow to GDS took 2 h 37 min here, the timing ECO 80 minutes,
  and by run r7's and r9's stage times the last round, the ECO revision's build and
  its signoff run need about three hours more.
