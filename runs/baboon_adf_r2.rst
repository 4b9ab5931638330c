Both levels: second full pass by make signoff (r2)
==================================================

Run r2 is ``make signoff`` on a clean clone of commit ``d69bc2e``: both levels from
RTL to GDS, the slice's views from its routed database, a whole ``signoff run`` of
each level, the project's own checks with flat timing, and the hand-off views. It
takes the fixes below, each tried first on the r1 databases. The slice views and
the SRAMs inside them rest on the typical-only fakeram Liberty, so every figure here
is an estimate.

Fixes tried on r1 before the run
--------------------------------

Power grid via stacks (drc M6.W.2, V7.M7.EN.1)
   pdngen drew each stack from a 0.12 um M5 strap to a 1.6 um M8 strap with cut
   rows along the whole M8 width. A script that runs ``pdngen`` on r1's tap-cell
   database and reads the via masters' shapes gave, before and with
   ``add_pdn_connect -max_rows 6``:

   .. code-block:: text

      before:  via6_7_120_1600_20_1_78_78: M6=-27 -757 27 757   M7=-16 -768 16 768   (20 cuts)
               via7_8_120_1600_21_1_78_78: M7=-16 -796 16 796   V7=-16 -796 16 796   (21 cuts)
               VDD: M6 shapes 9959, tallest 1536 nm
      -max_rows 6:
               via6_7_120_1600_6_1_78_78:  M6=-27 -211 27 211   M7=-16 -222 16 222   (6 cuts)
               via7_8_120_1600_6_1_78_78:  M7=-16 -211 16 211   V7=-16 -211 16 211   (6 cuts)
               VDD: M6 shapes 9959, tallest 444 nm

   M6.W.2 allows 640 nm of vertical M6 width, and the 21st V7 cut stood past the
   M7 pad of the 20-cut stack below it (V7.M7.EN.1). Six rows keep every pad under
   the limit and give each layer of the stack the same cuts, 11 nm inside the M7
   pad's ends. The number of stacks is unchanged.

Ingress port register clock branch (clocks port_skew)
   ``flow/baboon_adf/port_clocks.tcl`` finds the registers on port paths through
   the combinational cells from the data inputs and to the data outputs, groups them
   by the clock gate above them, and puts a buffer in front of a gate whose port
   registers arrive on average more than 20 ps before the registers' mean at SS, one
   buffer a round. On r1's placement (``do-cts`` of variant ``ports``):

   .. code-block:: text

      port clocks core_clk slow: 395 port registers, 4 over 55.6 ps, worst 63.5 ps at u_ingress0.port_job\[2\]$_DFF_P_
      port clocks: 2 gates, 323 port registers on free branches, limit 55.6 ps
      port clocks: round 0, u_ingress0.u_port_gate.u_icg (36 port registers) at 630.5 ps against mean 669.2 ps, delayed
      port clocks: round 1, u_ingress0.u_port_gate.u_icg (36 port registers) at 648.3 ps against mean 669.5 ps, delayed
      port clocks core_clk slow: 395 port registers, 0 over 55.6 ps, worst 38.6 ps at u_rob1.vrd_data\[12\]$_SDFFE_PN0P_
      port clocks core_clk fast: 395 port registers, 0 over 55.6 ps, worst 30.8 ps at u_rob1.vrd_data\[12\]$_SDFFE_PN0P_

   These are placement estimates; on r1 signoff read 75 ps where the same estimate
   read 63.5 ps. Repair after the tree ended as on r1 (setup +0.01 ps, hold
   +13.9 ps).

Gate simulation at start-up (gatesim)
   With the slice's op-spacing assertions guarded until the slice's first reset
   (commit ``3407c44``, the specification's section RTL freeze), gatesim on r1 ran
   past 1 ns and then failed every test from seeds 1 and 3 and the all-ones start:

   .. code-block:: text

      [0] workload: seed 1, core_clk 1.111 ns, reg_clk 5.000 ns
      ERROR [1] workload: port 0: verdict 1085 without an accepted header
      ERROR [1] workload: port 1: verdict 6eda without an accepted header
      [6] workload: core reset acted, 0 headers without verdict discarded

   The verdicts in cycle 1 are the power-up state of the reorder buffers' output
   registers, before the reset that the bench holds from time 0 has reached them.
   The bench now judges verdict transfers once a core reset has acted. gatesim on
   r1 then passed 20 of its 21 items; the last was the pending row for gatesim,
   which is now removed. The top and slice benches pass on RTL.

The run
-------

``make signoff`` on a clean clone (``git clone``, empty build/), NUM_CORES 8 for the
flows and ``-j 8`` for signoff, ended after 2 h 37 min:

.. code-block:: text

   signoff: failed: slice-signoff top-signoff checks
   real    157m3.507s

Every build step passed. The failures were the verdicts and own checks below, which
make runs to the end before it fails. Stage times of the top: synthesis 1 min,
floorplan 1 min, placement 5 min, tree and repair 10 min, global route 9 min,
detailed route 70 min at 8 threads (13,745 markers after the first iteration, then
3,019, 2,329, 81, 8, 8, 0), final report 4 min. The slice took 18 minutes to GDS
(detailed route 13 min, 1,458 markers, then 200, 99, 1, 1, 0).

.. list-table:: Top through the flow (flow's own timing)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - 4_cts (tree, port clocks, repair)
     - -0.36 ps
     - +15.0 ps
     - 2,074 hold buffers; ingress 0 port gate delayed by one buffer
   * - 5_1_grt (global route and repair)
     - +0.12 ps
     - +15.0 ps
     - 210 more hold buffers
   * - 6_final (extracted)
     - -27.6 ps (TNS -602 ps)
     - see signoff
     - as signoff reads it

The port clock step on r2's placement (``4_1_cts.log``):

.. code-block:: text

   port clocks core_clk slow: 395 port registers, 13 over 55.6 ps, worst 58.7 ps at u_rob1.vrd_data\[13\]$_SDFFE_PN0P_
   port clocks: round 0, u_ingress0.u_port_gate.u_icg (36 port registers) at 654.0 ps against mean 674.4 ps, delayed
   port clocks core_clk slow: 395 port registers, 13 over 55.6 ps, worst 58.4 ps at u_rob1.vrd_data\[13\]$_SDFFE_PN0P_

The reorder buffer's output registers sit on a free branch, which the step reports
and does not move; signoff read 49.9 ps on the routed layout, within the limit.

Verdicts of the run
-------------------

The run judged each level with the pending rows and records of ``d69bc2e``:

.. code-block:: text

   FAIL  record       13 of 14 items passed, 0 s
           fail setup_slack_ns: 0.11388, recorded as 0.14969 (within 0.0222)
   SIGNOFF FAIL adf_slice (not signed off): 26 passed; failed: record

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        23 of 30 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row baboon_adf:clocks:slew/*: remove the row
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.8453 % (at most 1.5), 40.9 mV at u_slice7 (177.012, 301.86)
           fail drop/VSS: 5.7493 % (at most 1.5), 40.2 mV at u_slice5 (38.58, 301.855)
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
   FAIL  record       16 of 17 items passed
           fail cell_area_um2: 3970, recorded as 3854.7 (within 77.1)
   SIGNOFF FAIL baboon_adf (not signed off): 23 passed; failed: ir, clocks, levels, record;
   open: slack, electrical

What each fix did on the routed layout:

.. list-table:: r1 against r2
   :header-rows: 1

   * - Item
     - r1
     - r2
   * - drc M6.W.2, V7.M7.EN.1
     - 1,363 and 250 markers
     - pass (grid via stacks of six rows)
   * - gatesim
     - every run stops at 1 ns
     - 20 of 20 pass (assertion guard and bench fix)
   * - port skew at SS
     - 75.2 ps (limit 55.5)
     - 49.9 ps
   * - register clock-pin slew at TT
     - 73.1 ps (limit 60)
     - 59.1 ps
   * - grid (spare cells' supply pins)
     - 440 pins on no net
     - pass
   * - own clock check, tree pins over 60 ps at TT
     - 67, worst 150 ps
     - 24, worst 149.2 ps (slice 3's clock pin)
   * - setup at SS
     - -36.8 ps, 72 endpoints (operand register)
     - -27.6 ps, 82 endpoints (issue loop)
   * - hold
     - -7.2 ps SS, -6.8 ps FF
     - -15.9 ps SS, -9.1 ps TT, -4.3 ps FF (scan_in[17])
   * - ir
     - not measured (spare cells on no net)
     - 5.85% VDD, 5.75% VSS

The register clock pins' slew fell below the limit without a change aimed at it.
The narrower via stacks free M6 tracks, where the clock nets run, at every stack;
whether that is the cause was not measured.

IR drop, newly measured
   With the spare cells connected, the top's IR drop is measured for the first time
   and misses the limit by a factor of four. In ``ir/VDD.voltage.csv`` each slice is
   one node, which takes the slice's whole current (0.659 V at u_slice7); the worst
   of the top's own cells read 0.6787 V (3.0%). The same check on r1's layout with
   its wider via stacks (the ECO trial r1eco2 below, whose script connects the spare
   cells) read 5.45% and 5.22%, so the narrower stacks add about 0.4 points and most
   of the drop is elsewhere: the feed model (one source point on one M9 strap a
   bump) and the thin M9 straps are the next things to examine.

   A trial of the feed model (``signoff run --only ir`` on r2 with a copy of the
   configuration, not committed): each bump as nine points 2 um apart along its
   strap, over 16 um, as a pad of that size would touch it. The integration notes
   give no pad size, so 16 um is an assumption of the trial:

   .. code-block:: text

      fail drop/VDD: 4.5884 % (at most 1.5), 32.1 mV at u_slice7 (177.012, 301.86)
      fail drop/VSS: 4.0937 % (at most 1.5), 28.7 mV at u_slice0 (38.58, 120.424)

   The top's own cells then read 1.88% on VDD and 3.05% on VSS (from
   ``ir/NET.voltage.csv``). The point model accounts for about 1.3 points at the
   slices; even with it spread, both rails stay over the limit.

The slice's setup slack fell from +149.7 to +113.9 ps: its netlist changed with the
assertion guard (4,993 cells against 4,935). The record was taken again on r2 (below).

Final verdicts on r2
--------------------

With the pending rows brought to r2's misses (clocks slew removed, ir added) and
the figures recorded again with ``--record``, both levels were judged whole once
more on r2's databases:

.. code-block:: text

   signoff run signoff/adf_slice.toml --record -j 8
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   signoff run signoff/baboon_adf.toml --record -j 8
   PASS  clocks       16 of 16 items passed, 224 s
   OPEN  ir           0 of 2 items passed, 469 s
   PASS  gatesim      20 of 20 items passed, 618 s
   PASS  drc          3 of 3 items passed, 1477 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN baboon_adf (not signed off): 26 passed; open: ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Own checks of the run
---------------------

.. code-block:: text

   check-xreset: PASS (slice, top)
   check-vt: baboon_adf: 25733 standard cells: SLVT 2485 (9.7%), LVT 8468 (32.9%), RVT 14780 (57.4%)
   check-vt: adf_slice: 7275 standard cells: SLVT 36 (0.5%), LVT 3235 (44.5%), RVT 4004 (55.0%)
   check-util: slice: utilization (cells + macros) / core = 52.9% (cells alone over the free area 15.1%), target 53 +- 1.5: pass
   check-scan: PASS (adf_slice, baboon_adf)
   check-clocks: baboon_adf func typ: 24 pins over the limit of 60 ps, worst:
   check-clocks:     u_slice3/core_clk (adf_slice) 149.2 ps
   check-clocks:     u_slice4/core_clk (adf_slice) 118.0 ps
   check-clocks:     clkbuf_leaf_38_core_clk_regs/A (BUFx24_ASAP7_75t_L) 115.3 ps
   check-flat: baboon_adf func slow: setup WNS -27.6 ps, TNS -601.8 ps, 82 violating endpoints: FAIL
   check-flat:     setup, top to slice: 48.8 ps from u_issue.grant_a[41]$_DFF_P_ to u_slice4/request_set[1]$_DFF_P_
   check-flat:     setup, slice to top: 168.1 ps from u_slice3/way_write_data[195]$_DFF_P_ to scan_out[6]
   check-flat: baboon_adf func slow: hold WNS -27.2 ps, TNS -27.2 ps, 1 violating endpoints: FAIL
   check-flat:     hold, slice to top: 36.1 ps from u_slice0/rsp_maint$_DFF_P_ to u_dispatch.rsp_maint[0]$_DFF_P_
   check-flat: baboon_adf func slow: core_clk: skew 131.0 ps over all registers
   check-flat: baboon_adf func fast: hold WNS -7.8 ps, TNS -21.0 ps, 9 violating endpoints: FAIL
   check-flat:     hold, top to slice: 60.1 ps from scan_in[4] to u_slice2/way_write_data[119]$_DFF_P_
   check-flat:     hold, slice to top: 14.1 ps from u_slice0/rsp_maint$_DFF_P_ to u_dispatch.rsp_maint[0]$_DFF_P_

The slice clock pins of slices 3 and 4 are driven through long nets at 118 to
149 ps of slew at TT, and the slew carries into each slice's first buffer
(``u_slice3/wire702/A``, 153.6 ps in flat timing). Flat hold at SS reads -27.2 ps
at the scan input that signoff reads at -15.9 ps; the difference was not traced.

ECO stage trials
----------------

ECO on r1 (variant r1eco2)
   ``flow/baboon_adf/eco.tcl`` of ``d69bc2e`` with a halo: the wires of every net
   on a cell within 2 um of a new, resized or moved cell are dropped, since the
   earlier attempt had stopped on an untouched pin beside them:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_issue.g_hold\[12\].stored_job\[14\]$_DFF_P_/SE does not have access point
      eco: 115 cells added, 176 changed or moved, 6760 cells within the halo, wires of 8443 nets dropped

   The route then ran to the end at 6 threads (17,055 markers after the first
   iteration, then 2,076, 1,491, 30, 11, 11, 0; the script took 1 h 41 min), but
   the final report read -297 ps of setup (TNS -953 ps). Its worst path runs
   through cells that the flow bars:

   .. code-block:: text

      1    5.06   18.41   30.17 1577.96 ^ place5884/Y (BUFx6f_ASAP7_75t_L)
                 21.31    3.96 1581.92 ^ wire9476/A (HB1xp67_ASAP7_75t_L)
      1   34.80  686.02  203.76 1785.68 ^ wire9476/Y (HB1xp67_ASAP7_75t_L)

   The script set no dont_use list, so repair took the weak hold buffers and other
   xp cells. The script now sets the flow's ``DONT_USE_CELLS``, keeps clock nets'
   wires unless their own pins change, and retries the route after DRT-1231 with
   that cell's nets dropped (commit ``590195b``, which also adds ``make top-eco``).

ECO on r2 (``make top-eco``)
   The target copies r2's routed top to variant ``eco`` and repairs it on the SPEF
   of r2's signoff run (6 threads):

   .. code-block:: text

      tns max -601.79
      worst slack max -27.57
      worst slack min -8.26
      [INFO RSZ-0051] Resized 148 instances: 40 up, 0 up match, 0 down, 108 VT
      final |       0 |     148 |        0 |      1 |     4 |    +0.0% |   11.415 |   -68044.0 |        0.0 |      0 | u_issue.g_entry\[14\].u_gate.u_icg/ENA
      [INFO RSZ-0032] Inserted 39 hold buffers.
      eco: 45 cells added, 188 changed or moved, 7427 cells within the halo, wires of 9082 nets dropped
      [INFO DRT-0199]   Number of violations = 16890.

   Its detailed route stopped in the third iteration, 55 minutes in, on another
   scan enable pin outside the halo:

   .. code-block:: text

      [INFO DRT-0199]   Number of violations = 16890.
      [INFO DRT-0199]   Number of violations = 2148.
      [ERROR DRT-1231] Pin u_rob0.g_slot\[26\].stored_verdict\[11\]$_DFF_P_/SE does not have access point
      Error: eco.tcl, 165 eco: detailed route failed on u_rob0.g_slot\[26\].stored_verdict\[11\]$_DFF_P_, which is not an instance: DRT-1231

   The retry found the pin in the log but did not strip the name's escapes, so it
   stopped instead of dropping that cell's nets and routing again; the script now
   strips them. Each retry repeats the whole route (about an hour at 6 threads),
   and both failures so far were on scan enable pins (SE), so dropping the scan
   enable nets of every cell in the halo is the next thing to try. No repaired
   layout of r2 has been judged.
