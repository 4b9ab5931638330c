Top: clock tree, routing and first full pass
=============================================

These runs take the top from a fresh synthesis through the clock tree and global
route with the slice views written from the routed slice. Timing is setup at SS
with 5% derates and 33 ps of uncertainty, hold at SS and FF. The slice views and
the SRAMs inside them rest on the typical-only fakeram Liberty, so every figure
here is an estimate.

Trials on the earlier tree
--------------------------

The tree of the earlier trial (runs/baboon_adf_cts_trial.rst) was built again from
its placement with three settings of the tree builder's macro clustering, and timed
before repair on placement parasitics. ``TREE`` lines come from a script that
groups the top's registers by the clock gate above them:

.. code-block:: text

   default   Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 341.3 um.
   TREE slow regs 3611: min 609.5 p5 633.9 p50 670.0 p95 731.4 max 735.3 | gate branch means 610.0 .. 732.0 (96)
   size 2, 25 um
   TREE slow regs 3611: min 720.7 p5 732.3 p50 756.3 p95 793.4 max 821.9 | gate branch means 725.8 .. 775.0 (96)

.. list-table:: Tree before repair, by macro clustering (SS unless noted)
   :header-rows: 1

   * - Clustering
     - Gate branch means
     - Slices against register mean
     - Hold endpoints FF (scan input / other)
     - Setup WNS
   * - 4 within 341 um (default)
     - 610 to 732 ps
     - -78 to -4 ps
     - 1,098 / 415
     - -260 ps
   * - 4 within 50 um
     - 707 to 810 ps
     - -73 to +23 ps
     - 818 / 240
     - -295 ps
   * - 2 within 25 um
     - 726 to 775 ps
     - -28 to -9 ps
     - 945 / 247
     - -257 ps

Two within 25 um halves the spread of the gated branches and keeps the slices
within 28 ps, so the flow uses it (``CTS_ARGS``).

The scan hops were then stitched again on that tree, grouped by the net at each
flop's clock pin and ordered by clock arrival in bins of 40 ps, latest first. The
same tree then had 85 scan-input hold endpoints at FF in place of 945, and the
chains traced whole:

.. code-block:: text

   stitch_scan_chains: scan_in[16] -> scan_out[16] on core_clk, 1204 flops
   check_scan_chains: chain 16 traced, 1204 flops
   HOLD fast SI 85 SE 38 D 289

Most of the remaining scan-input endpoints are the first flop of a chain, which
has the latest clock and sees the input port at the mean arrival.

The worst setup paths before repair (-257 ps) run from the maintenance op register
through the dispatch select to the slices' ``req_data`` pins. Placement had timed
them with the slices' clock at their pins, 261 ps before the slices' registers. A
negative ideal latency of the view's insertion on the slice clock pins shows the
same miss before the tree (``worst slack max -0.80`` becomes ``-249.09``), so the
floorplan hook now sets it and the post-tree hook removes it. The path's decode
between the op register and the select was moved into a register
(``adf_maint``, commit ``f62a51d``).

Run r1
------

Run r1 is the committed flow of commit ``3279b02`` from synthesis, with
``NUM_CORES=8``:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/baboon_adf/config.mk NUM_CORES=8 \
     synth floorplan place cts do-5_1_grt

Detailed placement ends at -50.4 ps (TNS -551 ps) with the slices' latency in.
The tree step (7 minutes) then gives:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 2 and with maximum cluster diameter of 25.0 um.
   slice clocks slow: register mean 669.2 ps, slice insertion 75.3 .. 261.1 ps
     u_slice0 .. u_slice7   pin + longest insertion - register mean  -4.3 .. +19.5 ps
   worst slack max -455.13        (tree, before repair)
   worst slack min -85.82
   [INFO RSZ-0032] Inserted 1072 hold buffers.
   worst slack max 0.01           (after repair)
   worst slack min 15.00

Global route with the flow's repair (15 minutes) has no overflow:

.. code-block:: text

   M6             1681227         52862            3.14%             0 /  0 /  0
   Total         10715801        606931            5.66%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 346 hold buffers.
   worst slack max -7.50
   worst slack min 13.72
   tns max -116.18

On routed wires the three eastern slices arrive late:

.. code-block:: text

   slice clocks slow: register mean 714.8 ps
     u_slice2   pin  538.5 ps, pin + longest insertion - register mean  +84.8 ps
     u_slice3   pin  526.7 ps, pin + longest insertion - register mean  +73.0 ps
     u_slice4   pin  525.9 ps, pin + longest insertion - register mean  +72.1 ps

Their last three clock nets carry twice the capacitance of the placement estimate
(for ``u_slice3``, 9.8 to 24.1 fF, 28.5 to 44.2 fF and 15.8 to 32.7 fF), so the
global router takes those nets well beyond their Steiner length. This did not
change when clock nets were moved from M4 and up to M6 and M7. Timing repair at
global route absorbs it (hold on the request pins, setup on the response paths).
A second trim of the slices at global route was tried in the route hook and
stopped with ``[ERROR EST-0104] inconsistent parasitics state`` in repair after
the incremental route, so the hook now only reports.

.. list-table:: Run r1 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Design area
   * - 3_place (detailed)
     - -50.4 ps
     - -551 ps
     - not timed
     - not run
     - 83,448 um2, 47%
   * - 4_cts, after repair
     - +0.01 ps
     - 0
     - +15.0 ps
     - not run
     - 83,809 um2
   * - 5_1_grt, after repair
     - -7.5 ps
     - -116 ps
     - +13.7 ps
     - 0
     - 83,935 um2, 48%

Detailed route and the first sign-off run
-----------------------------------------

Detailed route of r1 (``do-5_2_route`` at 6 threads, 1 h 49 min, 17 GB) converged
to no violation in seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14101.
   [INFO DRT-0199]   Number of violations = 2690.
   [INFO DRT-0199]   Number of violations = 2423.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The first iterations' markers were mostly M2 end-of-line keep-out and M1 to M3
spacing. The flow's final report then gave -36.8 ps of setup (TNS -1,129 ps) and
-11.4 ps of hold on the extracted parasitics, 29 ps worse in setup than global route.
The worst setup path is new: ``u_maint.command_start`` through the next-op select
into the operand register that commit ``f62a51d`` added, whose flops the placer put
beside the slices' request pins, 166 ps of wire away from the select.

``signoff run signoff/baboon_adf.toml -D variant=r1`` (about 30 minutes at
``-j 10``, most of it drc) was the first whole run of the top:

.. code-block:: text

   SIGNOFF FAIL baboon_adf (not signed off): 20 passed; failed: gatesim, structure,
   crossings, grid, ir, drc, slack, clocks, electrical, record
   figures: synth_cells=22269 die_area_um2=1.7832e+05 cell_area_um2=3854.7 wire_length_um=3.4977e+05
   power_mw=185.67 setup_slack_ns=-0.036778 hold_slack_ns=-0.007243

.. list-table:: Misses of the first whole run and what was done
   :header-rows: 1

   * - Check
     - Miss
     - Cause
     - Action
   * - slack
     - setup -36.8 ps (72 endpoints), hold -7.2 ps SS and -6.8 ps FF (8 endpoints)
     - the operand register's long wires; the first flop of chain 16 against its input port
     - ECO (below)
   * - electrical
     - 35 pins over the 320 ps slew limit at SS (544 ps worst)
     - the same long wires
     - ECO
   * - grid, ir
     - 440 supply pins of the spare cells on no net
     - global_connect skips dont_touch cells, and the spares were made dont_touch first
     - flow fixed (``spares.tcl``); ECO connects them
   * - structure
     - 58 unread inputs
     - header bits [27:0] and ``reg_addr[1:0]``, which the function ignores
     - listed under ``[[allow]]`` with their reason
   * - crossings
     - 333 crossings with no entry
     - the configuration listed no crossing
     - resets, the two handshake synchronizers and the qualified operand and read data listed
   * - clocks
     - port skew 75 ps at SS (limit 55.5 ps) and clock-pin slew 73 ps at TT (limit 60 ps) on the ingress port registers
     - the ingress port registers' gated branch arrives early and drives 53 flops along the west edge
     - open
   * - drc
     - M6.W.2 (1,363 markers) and V7.M7.EN.1 (250) on 370 of 1,849 windows
     - the power grid's via stacks from the M5 straps to the M8 mesh draw M6 and M7 pads as tall as the 1.6 um M8 strap
     - open
   * - gatesim
     - every run stops at 1 ns from every start
     - the slice RTL's op-spacing assertion is live while the top's reset synchronizer still holds its random start, so random requests meet it
     - open
   * - record
     - no row for the top
     - first run
     - recorded on the final run

With the crossings and unread inputs listed, the pending rows written and the figures
recorded, the same layout was judged whole again (commit ``e683847``):

.. code-block:: text

   signoff run signoff/baboon_adf.toml -D variant=r1 -j 8
   OPEN  drc          3 of 5 items passed, 1924 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN baboon_adf (not signed off): 23 passed; open: gatesim, grid, ir, drc,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Flat timing and own checks
--------------------------

``make -k checks CHECKS_TOP=--require-top`` on the r1 layout (copied into the base
variant) and the slice: check-xreset, check-vt (top 10.0% SLVT, slice 0.4%),
check-util (channels 10.8 um) and check-scan (all 20 chains of the top, 16 of them
through the slice netlist) pass. check-clocks fails at the top with 67 tree pins over
60 ps at TT, the worst 150 ps at ``clkbuf_leaf_37_core_clk_regs/A``. check-flat
times both netlists flat with signoff's SPEF:

.. code-block:: text

   check-flat: baboon_adf func slow: setup WNS -36.8 ps, TNS -1129.0 ps, 72 violating endpoints: FAIL
   check-flat:     setup, top to slice: 142.9 ps from u_maint.slice_op[2]$_SDFF_PN1_ to u_slice4/request_op[2]$_DFF_P_
   check-flat:     setup, slice to top: 133.6 ps from u_slice4/rsp_maint$_DFF_P_ to u_dispatch.lookup_verdict[5]$_DFF_P_
   check-flat:     hold, slice to top: 24.8 ps from u_slice6/rsp_maint$_DFF_P_ to u_dispatch.rsp_maint[6]$_DFF_P_
   check-flat: baboon_adf func slow: core_clk: skew 144.9 ps over all registers
   check-flat:     u_slice2          959    659.4    679.4    710.1     38.4
   check-flat:     u_slice0          959    608.9    628.8    659.6    -12.2
   check-flat: baboon_adf func fast: hold WNS -6.8 ps, TNS -19.5 ps, 6 violating endpoints: FAIL

The paths that cross between the levels keep their margin. The flat misses are the
top's own, as signoff reports them.

ECO stage
---------

``flow/baboon_adf/eco.tcl`` repairs the routed top on signoff's SPEF with 10 ps
margins, legalizes only new and resized cells, drops the wires of their nets and
routes them again. Its repair on r1 (variant r1eco) reached setup +10.5 ps and hold
+10.1 ps on its own timing with 115 cells (11 buffers, 36 hold buffers, 59 resized,
50 of them to a faster Vt). Two attempts stopped before routing: incremental global
routing around the repair failed on a partly routed net (``RSZ-0074``), and
``detailed_route -bottom_routing_layer`` is refused by this OpenROAD (``DRT-0509``).
The third attempt's detailed route works through every tile at 4 threads. After 25
minutes its first iteration had covered 60% of the tiles with 2,467 markers and
rising, and the run was stopped, so no repaired layout has been judged. The 315
nets whose wires it drops, several of them long nets to the slices, are likely too
many for a local repair. Dropping only the wires near moved pins, or routing
the ECO's nets with the rest held, is the next step.

Open
----

- Every miss of the whole run that the fixes above do not reach stands in
  signoff/pending: setup, hold and slew (for the ECO stage), the grid's via stacks
  in drc, the ingress port registers' clock branch, the spare cells' supplies in this
  layout, and gate simulation at start-up.
- The eastern slices arrive 72 to 85 ps late on routed clock wires. The cause of
  the longer routes was not found.
- Run r1 was routed stage by stage, not by ``make signoff``, which was stopped in
  detailed route for time.
- Every figure rests on the slice views, whose SRAMs are modelled at the typical
  corner only.
