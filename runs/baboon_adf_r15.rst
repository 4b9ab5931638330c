Run r15: the top with busy_count in RTL order and the clock slew repair
=====================================================================

Run r14's top missed the 60 ps clock slew limit at SS on four tree pins, and its
netlist failed signoff's rtl check on 46 registers. Commit ``06c4640`` keeps the
issue window's ``busy_count`` flops in the RTL's order through synthesis, and
``020f56b`` repairs the clock nets for slew on the global route. Both change the
top's layout, so run r15 is ``make signoff`` on a clean clone with an empty build
folder, started at 00:56 on ``020f56b``. It was started twice more on later
commits in the same build folder, as described below; each restart kept the
stages whose inputs had not changed. Figures that involve the SRAMs rest on
the typical-only fakeram Liberty with a 10% derate and are estimates.

Slice
-----

The slice's figures repeat run r14's exactly, and its signoff run gives SIGNOFF
PASS (28 passed):

.. code-block:: text

   figures: synth_cells=4993 die_area_um2=9951.7 core_area_um2=9461.8 cell_area_um2=998.28 wire_length_um=49641 power_mw=22.207 period_ns=1.111 setup_slack_ns=0.11388 hold_slack_ns=0.018828 timed_endpoints=4778 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

With the project's clock check now judged at every corner, r14's slice (the same
layout) reads 58.6 ps at SS at ``sram_clock_3_buffer/Y``, 39.6 ps at TT and
31.8 ps at FF, and passes.

Top synthesis and placement
---------------------------

Synthesis gives 21,809 cells (r14: 21,625). The rtl check on the placed base
passes, run as
``signoff run signoff/baboon_adf.toml -D variant=base -D stage=3_place --only rtl``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 142 s
           note: not a full proof: 8 of 13082 compare points rest on 20000 random cycles (u_regport.g_staging[2].value[24], u_regport.g_staging[2].value[25], u_regport.g_staging[2].value[26] and 5 more)

The registers item proves 4,095 of 4,103 next states, and the random item finds
no difference in 64 runs of 20,000 cycles. With ORFS's stock synthesis script,
the same RTL had failed the check on 45 registers of a synthesized netlist, and
r14's final netlist on 46.

First global route
------------------

The global route failed after three rounds of 30 congestion iterations, before
the clock slew repair ran:

.. code-block:: text

   M6             1697850         61694            3.63%             7 /  0 / 109
   M7             2462820         41256            1.68%             1 /  2 / 15
   Total         10728489        634157            5.91%             8 /  2 / 124
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow lay in the middle of the die, at about (131, 217) um and (222,
162) um, where the clock nets, held to M6 and M7, and the nets over the slices
share those layers. r14's route of the same floorplan had converged only in its
27th iteration. Commit ``4512758`` derates M6 and M7 by 10% in place of the
platform's 25% (``flow/baboon_adf/fastroute.tcl``, which the ECO rounds source
too). The clone was brought to ``4512758`` and ``make signoff`` started again at
02:20 in the same build folder: the slice and its views kept their stamps, and
the top was rebuilt from synthesis, since its config.mk changed.

Second global route and the clock slew repair
---------------------------------------------

At ``4512758`` the global route converged with no overflow in 3 min 20 s, and
M6 and M7 read 3.5% and 1.0% used. The clock slew repair then sized up 11 clock
buffers and added 43, each halfway to its net's load centroid. On ``net8284``
twelve port registers lay near the driver and one clock repeater (``wire8284``)
61 um west of them, so the buffer landed beside the twelve and the far pin kept
its long wire. A new session on the stage's database read every clock net at
SS on the global route, worst 50.5 ps (``clock_slew_2_43_net9732`` at
``wire8282/A``). Within the stage, the repair had read 90.9 ps at ``wire8284/A``
and 0.0 ps at the new buffer's output, where the new session read 39.0 and
25.0 ps, so a net that the repair has just made can be read from stale
parasitics there. The run was stopped early in detailed routing.

Commit ``9213c66`` puts the buffer halfway to the worst pin and gives it the
loads nearer to it than to the driver. ``make signoff`` was started again at
02:57 on that commit, and the top went on from its clock tree's stamp. The
global route again converged with no overflow (3 min 44 s), and the repair
worked in four rounds:

.. code-block:: text

   clock slew round 1: 49 nets over 40 ps (35 ps for one load)
   clock slew round 2: 9 nets over 40 ps (35 ps for one load)
   clock slew round 3: 3 nets over 40 ps (35 ps for one load)
   clock slew round 4: 2 nets over 40 ps (35 ps for one load)
   clock slew: clknet_0_u_issue.g_entry\[15\].entry_clk still 40.9 ps at clkbuf_3_0__f_u_issue.g_entry[15].entry_clk/A
   clock slew: clknet_0_u_issue.g_entry\[9\].entry_clk still 40.0 ps at clkbuf_3_2__f_u_issue.g_entry[9].entry_clk/A
   clock slew: 11 buffers sized up, 44 inserted, 2 nets still over

A new session on the written database reads the same worst, 40.9 ps, over every
clock net (r14's global route: 112.3 ps at net8157, then 87.6 ps once extracted).
The two nets left are driven by BUFx24 leaf buffers of the issue window's gated
branches, whose own output gives most of their slew. After the repair and the
timing repair that follows it, the stage reads setup +30.19 ps and hold
+14.19 ps on the global route's parasitics, with no negative slack.

The trunk's new repeaters delay the slices' clocks. At SS, slices 3 and 4 (the
far east column) are now clocked 137 and 140 ps after the top's register mean,
against 58 and 66 ps on r14's global route:

.. code-block:: text

   u_slice2   pin  310.9 ps, pin + longest insertion - register mean  +66.8 ps
   u_slice3   pin  381.6 ps, pin + longest insertion - register mean +137.4 ps
   u_slice4   pin  384.6 ps, pin + longest insertion - register mean +140.5 ps
   u_slice7   pin  260.9 ps, pin + longest insertion - register mean  +16.7 ps

Setup and hold are met on the global route with that offset; the extracted
timing of the routed top will show whether they stay met.

Not reached in this record
--------------------------

Detailed routing of the top began at about 03:16. Not yet run at the time of
this record: the top's detailed routing and final report, its timing ECO rounds
and threshold-voltage round, the base's signoff run and own checks, and the ECO
revision's build, count, proof, frozen-list check, signoff run and own checks.
The routed tree's slew at SS, the rtl check on the final netlists and every
signoff verdict of the top are therefore not known. The run keeps its build
folder, and ``make signoff`` on a clone of the same stage inputs goes on from its
stamps. The ECO configuration's frozen list still names r14's three replaced
gates, so ``make eco-frozen-check`` will stop the ECO revision's signoff run
until the list is set for this layout.
