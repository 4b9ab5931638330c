Run r16: both levels laid out again on a new machine
===================================================

Run r15's build folder did not survive the machine's replacement, so run r16 is
``make signoff`` on a clean clone of ``8b7c43d`` with an empty build folder,
started at 07:49. Its stage inputs are those of r15's last start (``9213c66``)
but for a comment in flow/baboon_adf/clock_slew.tcl. Figures that involve the
SRAMs rest on the typical-only fakeram Liberty with a 10% derate and are
estimates.

Slice
-----

The slice took 34 minutes to GDS at 4 threads (detailed routing 22 minutes,
beside a CI run of the same commit) and its views a minute. Its signoff run, at
3 jobs beside the top's flow, took 17 minutes, and repeats r14's figures
exactly:

.. code-block:: text

   figures: synth_cells=4993 die_area_um2=9951.7 core_area_um2=9461.8 cell_area_um2=998.28 wire_length_um=49641 power_mw=22.207 period_ns=1.111 setup_slack_ns=0.11388 hold_slack_ns=0.018828 timed_endpoints=4778 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The top's flow runs at 12 threads from 08:25. Synthesis gives 21,809 cells, as on
r15. Synthesis to detailed placement took 18 minutes, the tree step 13 and the
global route with the clock slew repair 23 (the route itself 4 min 44 s). The
global route converged with no overflow (5.14% of the resources used), and the
repair read and did what it did on r15's last start, to the line:

.. code-block:: text

   clock slew round 1: 49 nets over 40 ps (35 ps for one load)
   clock slew round 2: 9 nets over 40 ps (35 ps for one load)
   clock slew round 3: 3 nets over 40 ps (35 ps for one load)
   clock slew round 4: 2 nets over 40 ps (35 ps for one load)
   clock slew: clknet_0_u_issue.g_entry\[15\].entry_clk still 40.9 ps at clkbuf_3_0__f_u_issue.g_entry[15].entry_clk/A
   clock slew: clknet_0_u_issue.g_entry\[9\].entry_clk still 40.0 ps at clkbuf_3_2__f_u_issue.g_entry[9].entry_clk/A
   clock slew: 11 buffers sized up, 44 inserted, 2 nets still over

The stage's report then reads setup +30.19 ps and hold +14.19 ps, as r15's.

Detailed routing began at 09:19 and took 3 h 21 min at 12 threads (23.7 GB
peak), against r14's 75 minutes: its first three passes took 43, 63 and 43
minutes (10,853, 3,142 and 2,488 violations after each), and the router ended
with 0 violations. The flow's final report (OpenRCX parasitics, both corners in
one session) was written at 12:41 and reads:

.. code-block:: text

   worst slack max -1.69   (SS: u_issue.g_entry[12].stored_slice[7] to u_issue.grant_b[5])
   tns max -3.44
   hold +4.14 ps           (FF: reg_wdata[31] into u_regport.g_staging[7].value[31])

These are the routed base's figures before the timing ECO rounds, which repair
on signoff's extraction; they are not the judged layout's.

The routed tree before the ECO rounds
-------------------------------------

The project's clock check, run by hand on the base's 6_final.odb with the final
report's SPEF (``CHECKS_TOP_VARIANTS=base``, output in a scratch folder), passes
at every corner and mode:

.. code-block:: text

   check-clocks: baboon_adf func slow: 6297 tree pins (4161 clock pins), parasitics spef, latency 240.3 .. 276.9 ps, skew 19.7 ps, worst slew 39.8 ps at u_ingress0.landing_first[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L): pass
   check-clocks: baboon_adf func fast: ... latency 150.2 .. 163.8 ps, skew 8.9 ps, worst slew 36.7 ps ...: pass
   check-clocks: baboon_adf func typ: ... latency 183.0 .. 203.3 ps, skew 12.8 ps, worst slew 36.9 ps ...: pass
   check-clocks: PASS (baboon_adf)

The shift mode reads the same. r14's routed tree had read 87.6 ps at SS at
``clkbuf_leaf_0_core_clk/A`` on its judged layout. The ECO rounds do not rebuild
the tree, but the last round moves port registers between leaves and the
threshold-voltage round swaps clock loads, so the judged layout (variant
``eco_vt``) must be checked again.

Not reached
-----------

The first timing ECO round had begun (signoff's extraction of the routed base)
when the run ended with the session. Not run: the timing ECO
rounds and the threshold-voltage round, the base's signoff run and own checks on
the judged layout (check-clocks and check-flat among them), the ECO revision's
build, count, proof, frozen list and signoff run, and the hand-off views. The
last finished layout of the top is still run r14's (stage inputs of
``9eee4d6``).
