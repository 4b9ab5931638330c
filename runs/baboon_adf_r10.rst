Run r10: make signoff side by side on a clean clone, an open after a pin swap, and a threshold-voltage round
============================================================================================================

Run r10 is ``make signoff`` on a clean clone of ``9ba9b03``, the first commit in
which make signoff runs its steps side by side (scripts/make_signoff.sh), in a
folder of its own with an empty build folder. The clone lay beside the
specification's lock, so signoff's lock check compared it. It was started at
11:20. At 15:15 the top's last ECO round stopped on an open net that the timing
ECO had left, so nothing of the top was judged. The timing ECO script was mended
(``4538477``), the clone was moved to that commit, and make signoff was started
again at 15:21, with the stamps keeping every stage before the timing ECO. That
attempt ended with the working session; the third, at 17:26, judged the last
ECO round's layout 1 ps short of setup, and the fourth, at 18:29 on ``69e1f8c``,
added a threshold-voltage round and judged both revisions.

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

The working session ended while that route ran, and the run stopped with it.

Third attempt: the last round judged
------------------------------------

make signoff was started again at 17:26 in the same clone, moved to ``b36456c``,
whose stage inputs are those of ``4538477``. The stamps kept every stage up to
the timing ECO; the slice's signoff run was repeated (SIGNOFF PASS, 7 minutes).
The last round, whose stamp the stopped run had not written, ran again from its
start: the same extraction (parasitics PASS), the same repair to +0.74 ps on its
own timing, and a route of its four nets that ended at no violation (498
violations after the first pass, 0 after the sixth). The round took 42 minutes,
the flow's final report 4 min 15 s of it.

The top's signoff run of that layout missed setup by 1 ps at one endpoint:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 400 s
           fail setup/func/SS: -0.000999 ns (at least 0), u_maint.command_start$_SDFF_PN0_/QN to u_maint.operand[16]$_SDFF_PN0_/D; 1 of 8905 endpoints miss, by 0.000999 ns in all

The path runs from u_maint.command_start through _33329_ (the OA211 whose pins
the timing ECO swapped), two buffers of the ECO's halo and
``wire7772`` (BUFx16f, regular Vt, 88.8 ps with its 28.5 fF load) to
u_maint.operand[16]. The last round's own +0.74 ps was timed with estimates for
its four new nets; their route and extraction took 1.7 ps. The run was stopped
after 18 minutes, when every check that had ended but slack had passed (drc, ir,
mutants and some others had not ended), and the ECO revision's build, which had
started from this layout, was stopped too.

Fourth attempt: the threshold-voltage round
-------------------------------------------

A route that follows a repair leaves its estimates open, and a repair after the
last route must keep every wire. ``69e1f8c`` adds such a round,
``make top-eco-vt`` (flow/baboon_adf/eco_vt.tcl, variant ``eco_vt``): it reads
signoff's parasitics of the last round's layout, takes the path with the least
setup slack under 5 ps, swaps the logic cell with the largest delay on it to its
SLVT flavor, which has the same layout, times again, and undoes a swap that does
not raise the path's slack or that lowers the hold slack through the cell under
5 ps. signoff, the checks, the hand-off and the ECO revision now take its result.
The clone was moved to ``69e1f8c`` and make signoff started again at 18:29. The
round took 6 minutes:

.. code-block:: text

   tns max -1.00
   worst slack max -1.00
   worst slack min 12.83
   eco_vt: wire7772 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL (57.2 ps on the path to u_maint.operand[16]$_SDFF_PN0_/D, slack -1.00 to 20.67 ps, hold through it 184.39 ps)
   worst slack max 5.07
   worst slack min 12.83
   eco_vt: 1 cells swapped to SLVT, 0 swaps undone; SLVT 2526 of 23940 core cells

The round's timing of the last round's layout read -1.00 ps, as signoff did. The
top's signoff run of the result, at 4 jobs beside the ECO revision's build, took
57 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 669 s
   OPEN  ir           0 of 2 items passed, 1446 s
           fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42) [open: tool: ...]
           fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3268 s
   figures: ... setup_slack_ns=0.00507 hold_slack_ns=0.006908 ...
   SIGNOFF OPEN baboon_adf (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

From its timing reports: setup +5.1 ps at SS (u_maint.command_start to
u_maint.operand[18]) and +182.8 ps at TT in the functional mode; hold +17.8 ps at
SS, +16.4 ps at TT and +6.9 ps at FF (ing0_hdr[60] into u_ingress0.port_job[20]);
the worst slew at SS 307.6 ps at _37196_/Y, under the 320 ps limit. IR is the
'tool:' row of signoff/pending, with the same figures as runs r6, r7 and r9.

ECO revision
------------

The ECO branch built the functional ECO revision from the threshold-voltage
round's layout in 71 minutes at 12 threads, beside the top's signoff run: the ECO
script (its detailed route 56 minutes, 24.4 GB peak), the Vt swaps of its script,
the final report and GDS, and its own Vt stage, which found +3.2 ps of setup on the
final report's extraction and swapped nothing, with one cell of the limit left:

.. code-block:: text

   eco_function: 196 cells changed before the Vt swaps, at most 200
   eco_swaps: 3 cells swapped
   eco_timing: 0 cells swapped, worst setup slack 3.2 ps, worst hold slack 9.7 ps
   eco-count: added: 177 ... removed: 0 ... resized: 22 ... moved: 0
   eco-count: 199 cells changed in all, at most 200: PASS
   eco-equiv: 4232 compared points (register and clock-gate inputs, block inputs, outputs), miter written after 26 s, proving with ABC
   eco-equiv: the miter output is proved constant 0: every compared point is equivalent

Its signoff run, at 8 jobs beside both release runs, took 28 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 67 s
   PASS  frozen       7 of 7 items passed, 70 s
   OPEN  ir           0 of 2 items passed, 836 s
           fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42) [open: tool: ...]
           fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855) [open: tool: ...]
   SIGNOFF OPEN baboon_adf_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

From its timing reports: setup +3.2 ps at SS (u_maint.command_start to
u_maint.operand[18]) and +180.6 ps at TT; hold +13.2 ps at SS, +8.1 ps at TT and
+1.7 ps at FF (ing1_hdr[63] into u_ingress1.port_job[23]); the worst slew 308.2 ps
at eco_function_cell_49/B. The frozen table found no change to the ports, pins,
clock tree, outline or placement beyond its 19 listed gates.

Own checks
----------

The base's own checks (``make -k checks CHECKS_TOP=--require-top``) all passed:
xreset (slice, top), vt (top SLVT 10.5%), util (channels 10.8 um), scan (20
chains, 16 through the slice netlists), clocks (top 59.9 ps at TT at
clkbuf_leaf_4_core_clk/A), flat (setup +5.1 ps SS, hold +6.9 ps FF, as signoff)
and ir (0.670% VDD, 0.711% VSS at the top's cells). The hand-off views of both
revisions were written.

The ECO revision's checks (``make checks-eco-rev``) failed on the clock-tree slew
at TT, in check-clocks and in check-flat's clock part; xreset, scan, vt (SLVT
10.8%), util, ir and flat timing (setup +3.2 ps SS, hold +1.0 ps FF) passed:

.. code-block:: text

   check-clocks: baboon_adf func typ: 6304 tree pins (4152 clock pins), parasitics spef, latency 174.5 .. 472.8 ps, skew 291.2 ps, worst slew 60.1 ps at clkbuf_leaf_4_core_clk/A (BUFx24_ASAP7_75t_L): FAIL
   check-flat:     clkbuf_leaf_4_core_clk/A (BUFx24_ASAP7_75t_L) 60.1 ps
   check-flat:     clkbuf_leaf_3_core_clk/A (BUFx24_ASAP7_75t_L) 60.0 ps

Both pins lie on net7886, which wire7887 (BUFx16f, SLVT) drives to nine BUFx24
leaf inputs, and which the base read at 59.9 ps. In signoff's TT extraction the
net's wire is the same in both revisions (1,898 Ohm), and its capacitance rose from
9.750 fF to 9.841 fF on the ECO layout, whose new wires run beside it. The ECO
keeps the clock tree frozen, so the margin has to come from the base. The
flavors of BUFx24 differ in input capacitance (at TT: RVT 2.35 fF, LVT 2.45 fF,
SLVT 2.54 fF), and the nine leaves were LVT. With the nine leaves set to RVT on
copies of the databases, check-clocks read 58.4 ps on the ECO layout and 58.2 ps
on the base, with the latency range unchanged (174.5 to 472.8 ps at TT).
``6fc30a5`` adds this to the threshold-voltage round.

Release runs
------------

Each configuration's release run (``signoff run --release``) was run by hand in
the r10 clone at ``69e1f8c``, each with its own output folder under
build/signoff/release/: the slice's at 3 jobs after the ECO revision's signoff
run (7 minutes), the top's at 3 jobs from 19:34 beside the ECO revision's build
(66 minutes), and the ECO revision's at 3 jobs from 19:51 beside its signoff run
(64 minutes):

.. code-block:: text

   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  ir           0 of 2 items passed, 772 s
   SIGNOFF FAIL baboon_adf (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
   FAIL  ir           0 of 2 items passed, 1317 s
   SIGNOFF FAIL baboon_adf_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Under the release bars an open pending row fails, so each top fails on the IR
'tool:' row alone, with the same figures as its signoff run (1.9676% VDD, 2.0626%
VSS). The slice's release run of the first attempt (``9ba9b03``) gave the same
verdict.

What failed or is unchecked
---------------------------

- Each top gives SIGNOFF OPEN on the IR row alone, the 'tool:' row of
  signoff/pending.
- The ECO revision's clock-tree slew at TT: 60.1 ps against 60 ps (see Own checks);
  run r11 takes the fix.
- The timing ECO's 25 ps of setup margin did not cover its halo's route on r10
  (-9.67 ps in signoff's extraction), and the last round's repair left -1.0 ps in
  signoff after its route, which the threshold-voltage round closed.
- The clone moved twice during the run (``4538477``, ``69e1f8c``), with the stamps
  keeping what had not changed; this is not one make signoff of one commit.
- The first attempt's top was not judged: its last ECO round stopped on the open
  net, so make signoff failed after 3 h 55 min.
- The runs of r7 and r10 part at the tree step's database, whose DEF is the same;
  the cause was not traced, so a rerun at 12 threads is not known to repeat a
  layout exactly from the tree step on.
- make signoff from a clean clone takes longer than a working session: the slice
  and the top's base flow to GDS took 2 h 37 min here, the timing ECO 80 minutes,
  the last round 42 minutes, the threshold-voltage round 6, and the judging of
  both revisions about two hours more.
