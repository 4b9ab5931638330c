Run r9: the ECO revision's fourth layout
=========================================

Run r9 judges in full the third ECO layout of run r8 (runs/baboon_adf_eco_r8.rst),
changes the ECO script at the causes that r8 showed, builds the fourth layout on
the same base (run r7's ``eco_final``, in r7's build folder), adds a setup repair
stage after the script, and judges the result. ``make top-eco-rev`` ran with a
signoff run of the third layout beside it for its first 50 minutes.

Figures rest on the slice views and on the fakeram Liberty, which is typical only
with a 10% derate, so every figure that involves the SRAMs is an estimate.

The third layout in full
------------------------

A whole signoff run of the third layout (``10a2aa6``), copied to a variant of its
own before the fourth was built (``-D variant=eco_rev_l3``), with r8's pending rows:

.. code-block:: text

   FAIL  lvs          fail pending/gds/*: nothing fails under the pending row baboon_adf_eco:lvs:gds/*: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row baboon_adf_eco:routing:*: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row baboon_adf_eco:drc:*: remove the row
   OPEN  slack        setup/func/SS: -0.008207 ns, u_maint.command_start$_SDFF_PN0_/QN to u_maint.operand[21]$_SDFF_PN0_/D
   OPEN  electrical   slew/func/SS: 2 pins over; worst eco_function_cell_44/B 0.3305 ns, eco_function_cell_39/B 0.3234 ns
   OPEN  ir           drop/VDD 1.9676 %, drop/VSS 2.0626 % (the 'tool:' row)
   OPEN  record       runs/signoff.csv has no row for baboon_adf_eco
   SIGNOFF FAIL baboon_adf_eco (not signed off): 24 passed; failed: routing, drc, lvs; open: ir, slack, electrical, record

So writing the layout before the extraction (``10a2aa6``) cured routing and DRC,
and the six gds/wires shapes of r8's second layout went with them. The three
rows were removed.

Routed slews of the third layout
--------------------------------

An OpenROAD session on the third layout with signoff's SS extraction listed the
worst pin of each net that the patch loads. Over 280 ps:

.. code-block:: text

   _00169_ (u_maint.job[13], SLVT)  330.5 ps at eco_function_cell_44/B
   _00164_ (u_maint.job[8], SLVT)   323.4 ps at eco_function_cell_39/B
   _00160_ (u_maint.job[4], SLVT)   307.3 ps
   _00171_ (u_maint.job[15], SLVT)  292.8 ps
   _00173_ (u_maint.job[17])        285.7 ps
   net7110 (vrd_valid_qn_0's tap)   246.4 ps

Command tree
------------

The walk start's tap on r8 was net7321. u_maint.command_start's QN net
(_00121_, at 157.7, 411.6 um) feeds place7322, whose net7321 runs 80 um down to
place7321 (146.0, 330.6) on the +9.4 ps path to u_maint.operand, and to
place7320 and _31480_. The branch after place7320, net7319, carries 166 ps of
slack on the extracted base (143 ps on the placement estimates that the script
reads) and reaches the same gates near 142, 331 um, one level further from the
root, which is why the script, taking the nearest level, chose net7321. On the
fourth layout the walk start's NOR3 (eco_function_cell_1) reads net7319, and
net7321 has its base pins only.

Changes
-------

``ef55639``, ``bacd446`` (flow/baboon_adf/eco_function.tcl, eco_function_netlist.tcl):

- eco_near_net takes, of a tree's nets within reach of the patch, the one
  nearest the root whose driver has 150 ps of setup slack or more, and otherwise
  the one with the most slack.
- A tap is buffered at its driver only under 100 ps of slack (150 before), so the
  start and vrd_valid_qn_1 taps (143.3 and 142.9 ps) take their stubs directly.
- A net of a cell in the 2 um halo of a changed cell keeps its wire when its
  driver has under ECO_KEEP_SLACK (50) ps of setup slack and no changed cell is on
  it; 409 nets were kept this way, net7321 among them.
- After the global route, each register tap's slew is read on the global route's
  parasitics, and a net over ECO_TAP_SLEW (280) ps gets a buffer at its register,
  worst first, while the changed cells stay ECO_TAP_RESERVE (4) under 200; the new
  cells' nets are dropped with their halo and the global route runs again. The
  placement estimates had ranked these nets wrongly (job bits 17 and 3 at 405 and
  402 ps on an aborted start of this run), and the global route overstates too
  (vrd_valid_qn_0's net read 358 ps there and 246 ps routed on r8), but it put
  job bits 13 and 8 in its first three. An aborted start with a reserve of 2
  buffered five nets; the reserve was raised to 4 so that the Vt swaps after the
  route keep room.

``d7a6e52``: flow/baboon_adf/eco_timing.tcl, a stage of its own
(``make top-eco-rev-timing``, run by ``make top-eco-rev`` after the script and
stamped apart). It starts from the script's layout (kept as 6_1_function.odb),
times it on the final report's extraction, and swaps cells of the worst setup
paths to their SLVT flavor, one at a time, keeping the swap that raises the worst
setup slack most without lowering the worst hold slack, until the worst setup
slack reaches ECO_SETUP_MARGIN (3) ps or the cell count reaches 200. Nothing is
extracted in that session, so the written layout keeps the router's wires.

Fourth layout
-------------

.. code-block:: text

   eco_function: 210 spares used, 144 new cells
   eco_function: tap op_qn_0 (77.9 ps) buffered
   eco_function: tap op_qn_1 (71.8 ps) buffered
   eco_function: tap op_qn_2 (59.6 ps) buffered
   eco_function: repair added 27 cells
   eco_function: 403 cells changed, wires of 4047 nets dropped, 409 low-slack nets beside them kept: ...
   eco_function: tap job_qn_13 at 413.2 ps buffered
   eco_function: tap job_qn_3 at 392.3 ps buffered
   eco_function: tap job_qn_8 at 386.7 ps buffered
   eco_function: tap job_qn_17 at 385.9 ps left unbuffered, since 196 cells have changed
   eco_function: 5 cells changed, wires of 63 nets dropped, 2 low-slack nets beside them kept: ...
   worst slack max -6.32
   eco_function: 196 cells changed before the Vt swaps, at most 200
   eco_function: eco_function_cell_35/B at 329.6 ps, driver u_maint.job\[4\]$_SDFF_PN0_ swapped ..., now 290.7 ps
   eco_function: eco_function_cell_38/B at 333.2 ps, driver u_maint.job\[7\]$_SDFF_PN0_ swapped ..., now 294.9 ps
   eco_function: global route 47 s, detailed route 4713 s, all 4906 s
   eco_timing: worst setup slack -5.9 ps, worst hold slack 11.6 ps, 2 swaps at most
   eco_timing: place6236 swapped from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, worst setup slack -5.9 to 7.0 ps

The detailed route took 79 minutes at 12 threads (10,137 markers after the first
pass, 0 at the end). Before the timing stage, signoff's slack check read -5.9 ps at
one endpoint, u_maint.command_op[2] to u_issue.hold[13]: a base path through the
operation decode (place6727, place6236, _31564_) into the patch's AND2 (spare_101)
before hold bit 13, whose gate could not be folded; the fourth layout's other
endpoints met, operand[21] among them, and its slew met. The one swap moved the
worst endpoint elsewhere, at +7.0 ps in the stage's session.

``make eco-count``: 177 added (144 patch cells, 27 repair cells, 6 tap buffers),
0 removed, 22 resized (19 grown gates, 3 Vt swaps), 0 moved, 199 in all against
200, PASS. ``make eco-rev-equiv``: the miter output is proved constant 0, PASS.

Judging
-------

The signoff run with ``--record`` and the ``--release`` run beside it, both of
signoff/baboon_adf_eco.toml from the repository at ``d7a6e52``, 7 jobs each (about
55 minutes, most of it in drc):

.. code-block:: text

   PASS  slack        30 of 30 items passed
                      setup/func/SS: 0.00703 ns, u_maint.command_op[2]$_DFF_P_/QN to u_issue.hold[13]$_SDFF_PN0_/D
                      hold/func/SS 0.00976 ns, TT 0.008755 ns, FF 0.002827 ns (ing1_hdr[38] to u_ingress1.port_vnet[2])
   PASS  electrical   slew/func/SS: 0 pins over; worst eco_function_cell_48/B 0.3108 ns (at most 0.32)
   PASS  frozen       ports, clock_tree, pins: 0 changes; placement: frozen.except allows 19 changes
   PASS  equiv        69 of 69 outputs and 4049 of 4049 registers' next states proved equal
   PASS  routing      0 of 24184 signal nets open, 0 violations
   PASS  drc          ran 258 rules; gds/wires and gds/cells 0
   PASS  lvs          7 of 7 items passed
   OPEN  ir           drop/VDD 1.9676 % (at most 1.75) at u_slice4, drop/VSS 2.0626 % at u_slice5 (the 'tool:' row)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN baboon_adf_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

   release run:
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL baboon_adf_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

lock, size, structure, design, crossings, grid, parasitics, corners, placement,
macros, exceptions, clocks (port skew 30.2 ps at SS, tree slew 34.2 ps at TT),
constrained, sdc, bench, power (185.4 mW with the slices, an estimate),
coverage, rtl, gatesim (20 of 20), mutants, levels and goals passed. IR was tried
again on signoff 1.6d and reads what r8 read, so the ECO revision's IR row stays
'tool:', as the base's. The figures of this run are the ECO revision's row in
runs/signoff.csv.

``make checks-eco-rev`` (build/checks/eco_rev), after the signoff run:

.. code-block:: text

   check-xreset: PASS (top)
   check-scan: PASS (baboon_adf)      20 chains, 0 to 15 shifted through the slice netlist in each copy
   check-flat: PASS (baboon_adf)      setup 7.0 ps at slow, hold 2.8 ps at fast, both modes
   check-clocks: PASS (baboon_adf)    worst tree slew 59.8 ps at typ (61.7 ps at slow, reported)
   check-vt: PASS (baboon_adf)        SLVT 10.9% against at most 28%
   check-util: PASS
   check-ir: PASS                     VDD 0.668%, VSS 0.704% (top cells), slices at most 0.383%

``make handoff-eco-rev`` then wrote the ECO revision's hand-off views from this
layout in build/handoff/baboon_adf_eco, and runs/baboon_adf_eco_routed.png is its
picture (``make pictures``).

What failed or is unchecked
---------------------------

- The ECO revision is not signed off: IR stays open on its 'tool:' row, so the
  release run gives SIGNOFF FAIL on that row alone. Every other check passes.
- The fourth layout was built in r7's build folder on r7's base, not by one
  ``make signoff`` on a clean clone.
- The ECO script's global-route slews overstate many nets by 100 ps or more; the
  buffer on job bit 3 (392 ps there) went to a net that r8's third layout routed
  to 246 ps, and the cell count ends at 199 of 200, with one swap left to the
  setup stage.
- eco_function.tcl repeats its global route and reports after the slew taps
  (the ``duplicates`` tool lists it), and the halo overlap test is shared in shape
  with eco.tcl; neither was folded into a procedure, since a change of the script
  rebuilds the revision.
- The counts and proofs of the aborted starts of this run (the slew taps on
  placement estimates, then with a reserve of 2) were not taken: both were stopped
  before the detailed route.
