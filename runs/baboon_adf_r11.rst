Run r11: the threshold-voltage round with the clock-load swap, both revisions judged
====================================================================================

Run r11 is ``make signoff`` on a clone of ``6fc30a5`` whose build folder began as a
copy of run r10's slice, top and ECO source folders (runs/baboon_adf_r10.rst), so
that every stage up to the last timing ECO round was up to date by its stamps and
the threshold-voltage round ran again with its new clock-load swap. The clone lay
beside the specification's lock, so signoff's lock check compared it. It was
started at 20:36. Figures that involve the SRAMs rest on the typical-only fakeram
Liberty with a 10% derate and are estimates.

Threshold-voltage round
-----------------------

The round (``make top-eco-vt``) read signoff's extraction of r10's last-round
layout, swapped the nine LVT leaf buffers on net7886 to RVT, and then swapped the
same buffer to SLVT as on r10:

.. code-block:: text

   eco_vt: clock net net7886 at 62.0 ps at a buffer's input, 9 of its 9 buffer loads swapped to RVT, now 60.1 ps
   eco_vt: wire7772 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL (57.2 ps on the path to u_maint.operand[16]$_SDFF_PN0_/D, slack -1.00 to 20.67 ps, hold through it 184.39 ps)
   eco_vt: 9 clock buffers swapped to RVT, 1 cells swapped to SLVT, 0 swaps undone; SLVT 2526 of 23940 core cells

Its slews are the worst of the slow and the fast corner (62.0 ps at FF); the
project's check judges the typical one.

Base top
--------

make signoff ran the slice's signoff run beside the round (SIGNOFF PASS, 28
passed) and then the top's signoff run at 4 jobs (54 minutes):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   OPEN  ir           0 of 2 items passed, 1261 s
   figures: ... setup_slack_ns=0.00507 hold_slack_ns=0.007761 ...
   SIGNOFF OPEN baboon_adf (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

Setup +5.1 ps at SS (u_maint.command_start to u_maint.operand[18]) and +183.1 ps at
TT; hold +17.5 ps at SS, +18.9 ps at TT and +7.8 ps at FF (ing0_hdr[60] into
u_ingress0.port_job[20]; r10: +6.9 ps); the worst slew 307.6 ps at _37196_/Y;
register clock pins at TT 35.9 ps; port registers within 31.0 ps of the mean at SS
(u_rob0.filled[15]). IR reads as on r10 (1.9676% VDD, 2.0626% VSS at the slices'
single nodes), the 'tool:' row of signoff/pending.

The base's own checks passed (14 minutes): xreset (slice, top), vt (top SLVT
10.5%), util, scan (20 chains), clocks and flat (setup +5.1 ps SS, hold +7.8 ps FF,
as signoff), and ir (0.670% VDD, 0.711% VSS). The clock-tree slew at TT now reads
58.2 ps at clkbuf_leaf_4_core_clk/A, against 59.9 ps on r10, with the latency
range unchanged (174.6 to 469.7 ps):

.. code-block:: text

   check-clocks: baboon_adf func typ: 6304 tree pins (4152 clock pins), parasitics spef, latency 174.6 .. 469.7 ps, skew 288.1 ps, worst slew 58.2 ps at clkbuf_leaf_4_core_clk/A (BUFx24_ASAP7_75t_R): pass

ECO revision
------------

make signoff's ECO branch started the ECO revision's build from the round's layout
beside the top's signoff run; at 21:01 its detailed route was killed by the kernel
for lack of memory (22.6 GB resident), when a release run of the top had been
started beside the route and the signoff run. The release run was stopped, and the
ECO branch's steps were run again by hand, in the same order and with the same job
counts, from 21:10, with nothing else beside the route but the top's signoff run
and the base's checks. The build took 67 minutes (its route 52 minutes, 26.0 GB
peak) and repaired the same cells as on r10:

.. code-block:: text

   eco_function: 196 cells changed before the Vt swaps, at most 200
   eco_timing: 0 cells swapped, worst setup slack 3.2 ps, worst hold slack 9.7 ps
   eco-count: 199 cells changed in all, at most 200: PASS
   eco-equiv: the miter output is proved constant 0: every compared point is equivalent

Its clock-tree slew at TT, which on r10 read 60.1 ps, now reads 58.4 ps at
clkbuf_leaf_4_core_clk/A (check-clocks run at once on the new layout):

.. code-block:: text

   check-clocks: baboon_adf func typ: 6304 tree pins (4152 clock pins), parasitics spef, latency 174.5 .. 472.8 ps, skew 291.2 ps, worst slew 58.4 ps at clkbuf_leaf_4_core_clk/A (BUFx24_ASAP7_75t_R): pass

Its signoff run, at 8 jobs, took 26 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 71 s
   PASS  frozen       7 of 7 items passed, 78 s
   OPEN  ir           0 of 2 items passed, 535 s
   PASS  drc          3 of 3 items passed, 1561 s
   SIGNOFF OPEN baboon_adf_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

From its timing reports: setup +3.2 ps at SS (u_maint.command_start to
u_maint.operand[18]) and +177.7 ps at TT; hold +12.9 ps at SS, +7.6 ps at TT and
+2.2 ps at FF (ing1_hdr[63] into u_ingress1.port_job[23]); the worst slew 308.2 ps
at eco_function_cell_49/B.

Its own checks (``make checks-eco-rev``) all passed: xreset, scan (20 chains),
flat (setup +3.2 ps SS, hold +1.0 ps FF), clocks (58.4 ps at TT), vt (SLVT 10.8%),
util and ir (0.670% VDD, 0.711% VSS), and its hand-off views were written.

Flat hold at FF (build/flat/eco_rev/baboon_adf.func.fast.rpt) is worst on a path
that signoff does not report as its worst: u_slice0's rsp_maint into
u_dispatch.rsp_maint[0], 1.0 ps flat against 4.4 ps in signoff's FF hold report.
The capture clock is the same in both (351.7 ps at the flop) and the top's wires
from the slice's pin to the flop differ by 0.5 ps; the difference is the slice's
clock-to-output. Signoff, with the slice's FF view, has the slice output at
313.3 ps; flat timing, through the slice's own tree, flop, inverter and output
buffer, at 309.5 ps. The port path of signoff's worst hold (ing1_hdr[63]) reads
2.2 ps in both.

Release runs
------------

Each configuration's release run (``signoff run --release``) was run by hand on
r11's layouts, in the r11 clone moved to ``9d5b969`` (which changes only the
README, doc/ and runs/ after ``6fc30a5``), with its own output folder under
build/signoff/release/, all three side by side from 23:31 (niced, beside the
slice's flow and the top's synthesis and placement of another clone's run): the
slice's at 3 jobs (7 minutes, 2.9 GB peak), the top's at 4 jobs (53 minutes,
11.3 GB peak) and the ECO revision's at 4 jobs (50 minutes, 11.4 GB peak):

.. code-block:: text

   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  ir           0 of 2 items passed, 844 s
           fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42) [open: tool: ...]
           fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855) [open: tool: ...]
   figures: ... setup_slack_ns=0.00507 hold_slack_ns=0.007761 ...
   SIGNOFF FAIL baboon_adf (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
   FAIL  ir           0 of 2 items passed, 889 s
   figures: ... setup_slack_ns=0.003163 hold_slack_ns=0.00216 ...
   SIGNOFF FAIL baboon_adf_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

signoff was still 1.6d, and its IR analysis read the same figures at the same
slice nodes as on every run since r6. Under the release bars an open pending row
fails, so each top fails on the IR 'tool:' row alone; every other check passed,
with the figures of the signoff runs above.

What failed or is unchecked
---------------------------

- Each top gives SIGNOFF OPEN on the IR row alone, the 'tool:' row of
  signoff/pending.
- Both tops give SIGNOFF FAIL under the release bars, on the IR row alone (see
  Release runs). The first release run of the top, started at 21:00 beside the
  ECO revision's route and the top's signoff run, took the machine out of memory
  and was stopped; the release runs above were made later, with no route beside
  them.
- The ECO branch's steps after the killed route ran by hand, not from make signoff.
- r11 began from a copy of r10's build folder, so its stages before the
  threshold-voltage round are r10's, whose clone moved twice; it is not one make
  signoff of one commit on a clean clone.
- The clock-tree slew at TT keeps 1.8 ps (base) and 1.6 ps (ECO revision) under
  the 60 ps limit; hold at FF 7.8 ps and 2.2 ps; setup at SS 5.1 ps and 3.2 ps.
