Run r12: make signoff on a clean clone, both revisions judged
=============================================================

Run r12 is ``make signoff`` on a clean clone of ``9d5b969``, whose stage inputs
are those of ``6fc30a5`` (runs r10 and r11), with an empty build folder and the
specification's lock compared. It was started at 23:12 and ended a minute later
with the machine's session; it was started again at 23:30 on the same clone and
build folder, where the stamps kept the slice's synthesis. Nothing was changed by
hand, and no step was run outside make signoff. Figures that involve the SRAMs
rest on the typical-only fakeram Liberty with a 10% derate and are estimates.

Slice
-----

The slice's flow took 13 minutes to GDS at 4 threads and its views 36 s. Its
signoff run, beside the top's flow at 3 jobs, took 8 minutes:

.. code-block:: text

   figures: synth_cells=4993 ... setup_slack_ns=0.11388 hold_slack_ns=0.018828
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure of its report equals run r11's; the GDS files' checksums differ,
and they were not compared further. Its release run, by hand at 2 jobs beside the
ECO revision's route and the top's signoff run, took 10 minutes (3.0 GB peak):
SIGNOFF PASS, 28 passed.

Top: base flow and timing ECO rounds
------------------------------------

From 23:44, at 12 threads: synthesis to detailed placement 8 minutes, the tree 7,
global routing 8, detailed routing 68 (24.6 GB peak), fill and the final report 5;
the base GDS was written at 01:21. The metrics compared of the placement, tree and
global-routing stages equal run r10's (wire length 404,087 um, setup +30.5 ps and hold +15.0 ps at
global routing), and so does the route guide, byte for byte. The tree step's
database does not: the post-tree repair clones two gates (RSZ-0049), and their
nets and instances took other names and database places (net7958 and net7959
swapped against r10; r7 differs there too), while the DEF written from each is
the same. Detailed routing then parted from r10's: 13,256 violations after its
first pass (r10 13,344, r7 13,148), 0 after the last. Two tree steps at 2 threads
from r12's placed database gave byte-identical databases, and so did two with
address randomization off (setarch -R), but the two pairs differ from each
other, so the order follows the process's memory layout. A rebuild of the top
is therefore a new layout, judged again.

The timing ECO (``make top-eco``) read signoff's extraction of the routed base:
worst setup -44.3 ps (r10: -66.7 ps), hold +4.65 ps. It buffered 8 nets over the
slew limit, found 46 setup and 102 hold endpoints to repair (101 hold buffers),
and reported 137 cells added and 170 changed or moved; its layout was written at
02:25 (64 minutes). On signoff's extraction of that layout the last round
(``make top-eco-final``) read setup +11.1 ps and hold +10.3 ps, swapped 2 drivers
to SLVT and buffered 3 long nets (3 cells added, 2 resized), and ended at 03:06
(41 minutes). The threshold-voltage round (``make top-eco-vt``) then swapped the
nine leaf buffers of net7886 to RVT (61.0 ps at FF at a buffer's input, 59.4 ps
after) and found no path under 5 ps of setup slack, so swapped none to SLVT:

.. code-block:: text

   eco_vt: clock net net7886 at 61.0 ps at a buffer's input, 9 of its 9 buffer loads swapped to RVT, now 59.4 ps
   eco_vt: 9 clock buffers swapped to RVT, 0 cells swapped to SLVT, 0 swaps undone; SLVT 2531 of 23925 core cells

The top's flow and its rounds took 3 h 29 min (23:44 to 03:12).

Base top
--------

make signoff then ran the bump check and the top's signoff run at 4 jobs (56
minutes, 03:12 to 04:09) beside the ECO revision's build:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 252 s
   OPEN  ir           0 of 2 items passed, 1233 s
           fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42) [open: tool: ...]
           fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855) [open: tool: ...]
   figures: ... setup_slack_ns=0.017259 hold_slack_ns=0.001729 ...
   SIGNOFF OPEN baboon_adf (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

Setup +17.3 ps at SS (u_issue.g_entry[2].stored_slice[3] to u_issue.grant_b[30])
and +173.2 ps at TT; hold +9.7 ps at SS, +9.1 ps at TT and +1.7 ps at FF
(ing1_hdr[43] into u_ingress1.port_job[3]); the worst slew 314.4 ps at
_37218_/Y; register clock pins at TT 38.2 ps; port registers within 31.8 ps of the
mean at SS (u_rob0.filled[15]). IR reads as on every run since r6 (1.9676% VDD,
2.0626% VSS at the slices' single nodes), the 'tool:' row of signoff/pending.

The base's own checks (``make -k checks CHECKS_TOP=--require-top``, 04:25 to
04:40, once the ECO revision's route had ended) all passed: xreset (slice, top),
vt (top SLVT 10.6%), util (channels 10.8 um), scan (20 chains), clocks, flat and
ir:

.. code-block:: text

   check-clocks: baboon_adf func typ: 6304 tree pins (4152 clock pins), parasitics spef, latency 173.0 .. 469.1 ps, skew 289.2 ps, worst slew 57.8 ps at slice_trunk_reg_316_pins/A (BUFx12f_ASAP7_75t_L): pass
   check-flat: baboon_adf func slow: setup WNS 17.3 ps, TNS 0.0 ps, 0 violating endpoints: pass
   check-flat: baboon_adf func fast: hold WNS 1.7 ps, TNS 0.0 ps, 0 violating endpoints: pass
   check-ir: VDD: worst 4.72 mV = 0.674% against at most 1.75%: pass
   check-ir: VSS: worst 4.88 mV = 0.697% against at most 1.75%: pass

The slices' drop in check-ir is at most 0.33% on VDD (u_slice4) and 0.38% on VSS
(u_slice0). The base's hand-off views were written at 04:42.

The base top's release run, by hand at 3 jobs from 04:09 (after its signoff run,
beside the ECO revision's build and judging), took 69 minutes (11.3 GB peak) and
failed on the IR row alone, as an open row does under the release bars:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1375 s
   SIGNOFF FAIL baboon_adf (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

ECO revision
------------

make signoff's ECO branch built the ECO revision's top from the round's layout
beside the base's signoff run, from 03:12 to 04:25 (73 minutes; its route 58
minutes). The ECO script buffered the slowest taps of the held job bits until
196 cells had changed and left the rest, among them job_qn_13 (345.9 ps on the
global route); after routing it swapped the drivers of three pins over 320 ps to
SLVT:

.. code-block:: text

   eco_function: tap job_qn_13 at 345.9 ps left unbuffered, since 196 cells have changed
   eco_function: eco_function_cell_44/B at 371.6 ps, driver u_maint.job\[13\]$_SDFF_PN0_ swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, now 328.2 ps
   eco_function: eco_function_cell_46/B at 316.5 ps, driver u_maint.job\[15\]$_SDFF_PN0_ swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, now 279.6 ps
   eco_function: eco_function_cell_49/B at 325.6 ps, driver u_maint.job\[18\]$_SDFF_PN0_ swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, now 286.7 ps
   eco_function: 3 drivers to swap to SLVT on the routed layout, 199 cells changed in all
   eco_timing: 0 cells swapped, worst setup slack 10.3 ps, worst hold slack 12.1 ps
   eco-count: 199 cells changed in all, at most 200: PASS
   eco-equiv: the miter output is proved constant 0: every compared point is equivalent

The script does not compare the swapped pin's new slew with the limit, so the
first pin stayed over it. Its signoff run, at 8 jobs, took 26 minutes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 73 s
           fail slew/func/SS: 1 pins over; worst eco_function_cell_44/B 0.3282 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst eco_function_cell_44/B 0.3282 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 74 s
   PASS  frozen       7 of 7 items passed, 85 s
   OPEN  ir           0 of 2 items passed, 767 s
   figures: ... setup_slack_ns=0.010304 hold_slack_ns=0.000846 ...
   SIGNOFF FAIL baboon_adf_eco (not signed off): 29 passed; failed: electrical; open: ir; not applicable: antenna, rebuilt, faults

Setup +10.3 ps at SS (u_issue.g_entry[2].stored_slice[3] to u_issue.grant_b[30])
and +167.1 ps at TT; hold +11.7 ps at SS, +6.1 ps at TT and +0.8 ps at FF
(ing1_hdr[63] into u_ingress1.port_job[23]); the frozen table found no change to
the ports, pins, clock tree, outline or placement beyond its listed gates. IR
reads as at the base.

Its own checks (``make checks-eco-rev``, 04:52 to 05:02) all passed: xreset,
scan (20 chains), flat (setup +10.3 ps SS, hold +0.8 ps FF), clocks (57.8 ps at
TT at slice_trunk_reg_316_pins/A), vt (SLVT 10.8%), util and ir (0.674% VDD,
0.697% VSS); its hand-off views were written at 05:04, and make signoff ended
then, failing on eco-rev-signoff:

.. code-block:: text

   signoff: 05:04:21 adf_slice: SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: 05:04:21 baboon_adf: SIGNOFF OPEN baboon_adf (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
   signoff: 05:04:21 baboon_adf_eco: SIGNOFF FAIL baboon_adf_eco (not signed off): 29 passed; failed: electrical; open: ir; not applicable: antenna, rebuilt, faults
   signoff: 05:04:21 failed: eco-rev-signoff

The whole run took 5 h 34 min (23:30 to 05:04).

What failed or is unchecked
---------------------------

- The base top gives SIGNOFF OPEN on the IR row alone, the 'tool:' row of
  signoff/pending; the ECO revision SIGNOFF FAIL on one pin's slew at SS (328.2
  ps at eco_function_cell_44/B) besides that row, so make signoff failed, naming
  eco-rev-signoff.
- The ECO revision's release run on this layout was not made: it reads the
  patched RTL in build/eco/src, which the revision's own checks rewrite, and
  those ran until the end of the run. Release 1.0 is not called.
- Hold at FF meets by 1.7 ps at the base and by 0.8 ps at the ECO revision.
- The ECO rounds time hold on signoff's parasitics with the slow and the fast
  corner in one session, and read 10.3 ps of hold after the threshold-voltage
  round, where signoff's FF corner reads 1.7 ps on the port path ing1_hdr[43]
  into u_ingress1.port_job[3] (r11: 11.6 ps against 7.8 ps). The cause was not
  traced; the rounds' hold margin does not cover it.
- The layout is not r11's (see above), so r11's figures do not carry over.
