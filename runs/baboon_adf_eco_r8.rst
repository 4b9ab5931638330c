Run r8: the ECO revision on run r7's final base
================================================

Run r8 builds and judges the functional ECO revision (flow variant ``eco_rev``)
on the base layout that run r7 signed off at the top but for IR (variant
``eco_final``, runs/baboon_adf_r7.rst), in r7's build folder. ``make top-eco-rev``
ran alone, with no other large job beside its route. Its first layout, from the
scripts of ``bfa87b4``, was judged by ``make eco-count``, ``make eco-rev-equiv``
and a signoff run of signoff/baboon_adf_eco.toml; the ECO script was then changed
at the causes that the run showed (``910eb1c``) and the revision was built
again from the same base.

Figures rest on the slice views and on the fakeram Liberty, which is typical only
with a 10% derate, so every figure that involves the SRAMs is an estimate.

First layout
------------

The ECO script (flow/baboon_adf/eco_function.tcl) patched a copy of the base:

.. code-block:: text

   eco_function: 19 base gates replaced by a form with one more input
   eco_function: 212 spares used, 142 new cells
   eco_function: tap vrd_valid_qn_1 (142.9 ps) buffered
   eco_function: repair added 26 cells
   eco_function: 400 cells changed, wires of 4399 nets dropped
   eco_function: global route 18 s, detailed route 4616 s, all 4745 s

The detailed route took 77 minutes at 12 threads (10,068 markers after the first
pass, 0 after the ninth, 24.3 GB peak). ``make eco-count``: 169 added, 0 removed,
19 resized, 0 moved, 188 in all against 200, PASS. ``make eco-rev-equiv``: the
miter output is proved constant 0, PASS.

The signoff run was stopped in drc, once the rest had been judged:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 12 pins over; worst eco_function_cell_39/B 0.3672 ns (at most 0.32),
                        eco_function_cell_44/B 0.3671 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.021152 ns (at least 0), u_maint.command_start$_SDFF_PN0_/QN
                        to u_maint.operand[21]$_SDFF_PN0_/D; 7 of 8905 endpoints miss, by 0.05773 ns in all
   FAIL  frozen       fail placement: 19 changes: _31906_ (was 176.526 185.22 R0, is 190.944 185.49 MX), ...
                      fail listed: 1 frozen.except names that match no change: spare_tie_*
   FAIL  ir           fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42)
                      fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855)

structure, parasitics, placement, crossings, corners, design, grid, equiv,
constrained, clocks, exceptions, sdc, coverage, lvs, macros, power, bench,
gatesim (20 of 20), routing and rtl passed. Hold met at every corner.

Diagnosis
---------

Setup. The seven endpoints that miss are u_maint.operand bits, all on paths from
u_maint.command_start, which read +9.4 ps on the base. The script takes the
patch's start input from net7321, the net of the register's buffer tree nearest
the patch, and buffers a tap only where the patch lies over 10 um from every pin
of the net. The patch's NOR3x2 sat 0.85 um from the net's far load, so it was not
buffered; but that end lies behind 3.0 kOhm of wire (the extracted net), and the
new pin with 4.7 fF more of wire there raised place7321/A's slew to 128.8 ps and
delayed the path by 30.6 ps. The script's own slack for that tap, on placement
estimates, was 27.0 ps (9.4 ps on the extracted base). The taps of the three
command-operation registers lost 5 to 12 ps the same way and still met.

Slew. Each bit of the teardown's job register (u_maint.job) feeds one compare
gate near each port's point registers, so the patch hangs two long stubs on a
QN output of an SDFHx1. Four such nets (job bits 4, 8, 13 and 15) read 333 to
367 ps at SS, which the placement estimates had put at 304 to 358 ps; nothing in
the script checked the slew of a tapped net.

Frozen placement. A base gate that takes the patch's term as one more input is
replaced by the larger form, which the legalizer places beside the old one
(_31906_ 14.4 um away). The configuration named none of them, and still listed the spare
tie cells, which the script no longer removes.

IR. The same 'tool:' finding as the base's: the slices' single nodes read the same
figures, and the ECO revision changes neither grid, slices nor bumps.

Changes
-------

``910eb1c``:

- eco_isolate buffers a tap whose net has under 150 ps of setup slack wherever
  the patch lies over 10 um from the net's driver, and puts the buffer (BUFx4f)
  at the driver, where the new pin has the least wire ahead of it.
- After the route the script extracts the layout, as the flow's final report
  does, and swaps the driver of each net with a cell pin over 315 ps to its SLVT
  flavor, which keeps every wire, while the cells changed against the base stay
  within 200. Tried on the first layout, it swapped job bits 4, 8, 13 and 15 and
  left bits 8 and 13 at 325.0 and 324.0 ps.
- signoff/baboon_adf_eco.toml lists the 19 grown gates under [frozen] except,
  with their reason, and no longer the tie cells.
- signoff/pending gets the base's IR row for the ECO revision.

Second layout
-------------

``make top-eco-rev`` from ``910eb1c`` on the same base:

.. code-block:: text

   eco_function: tap op_qn_0 (77.9 ps) buffered
   eco_function: tap op_qn_1 (71.8 ps) buffered
   eco_function: tap op_qn_2 (59.6 ps) buffered
   eco_function: tap start_qn (27.0 ps) buffered
   eco_function: tap vrd_valid_qn_1 (142.9 ps) buffered
   eco_function: 404 cells changed, wires of 4411 nets dropped
   worst slack max -8.21
   worst slack min 10.72
   eco_function: 192 cells changed before the Vt swaps, at most 200
   eco_function: eco_function_cell_35/B at 345.5 ps, driver u_maint.job\[4\]$_SDFF_PN0_ swapped
                 from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, now 307.3 ps
   eco_function: eco_function_cell_39/B at 365.7 ps, driver u_maint.job\[8\]$_SDFF_PN0_ swapped ..., now 323.4 ps
   eco_function: eco_function_cell_44/B at 374.0 ps, driver u_maint.job\[13\]$_SDFF_PN0_ swapped ..., now 330.5 ps
   eco_function: eco_function_cell_46/B at 332.0 ps, driver u_maint.job\[15\]$_SDFF_PN0_ swapped ..., now 292.8 ps
   eco_function: 4 drivers swapped to SLVT on the routed layout, 196 cells changed in all
   eco_function: global route 18 s, detailed route 4387 s, all 4537 s

The detailed route took 73 minutes at 12 threads (9,716 markers after the first
pass, 0 after the seventh, 25.3 GB peak), with nothing else large beside it.
``make eco-count``: 173 added, 0 removed, 23 resized, 0 moved, 196 in all against
200, PASS. ``make eco-rev-equiv``: the miter output is proved constant 0, PASS.

The signoff run of signoff/baboon_adf_eco.toml, and its ``--release`` run beside
it, both from the repository at ``910eb1c`` with the pending rows of this run:

.. code-block:: text

   SIGNOFF FAIL baboon_adf_eco (not signed off): 24 passed; failed: routing, drc, lvs, slack,
     electrical, record; open: ir; not applicable: antenna, rebuilt, faults
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst eco_function_cell_44/B 0.3305 ns (at most 0.32),
                        eco_function_cell_39/B 0.3234 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.008207 ns (at least 0), u_maint.command_start$_SDFF_PN0_/QN
                        to u_maint.operand[21]$_SDFF_PN0_/D; 1 of 8905 endpoints miss, by 0.008207 ns in all
   FAIL  routing      4 of 17 items passed: Corner_Spacing on M2 to M7 (389, 2413, 996, 101, 6, 1),
                        Min_Area/M5 (1122), Lef58EolKeepOut/M4 (3) and more
                      note: no wire has a patch: extract_parasitics drops them, so write the database
                        and the DEF before it
   FAIL  drc          2 of 8 items passed: M2.S.6 (383), M3.S.6 (2003), M4.S.2 (2), gds/wires (6) and more
   FAIL  lvs          fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS:
                        on M2 at 200.634 105.723 um, on M2 at 200.634 106.425 um, ...
   ERROR record       runs/signoff.csv has no row for baboon_adf_eco
   OPEN  ir           drop/VDD 1.9676 %, drop/VSS 2.0626 % (the 'tool:' row)

The release run gave the same verdict with ir among the failures. frozen (19
changes allowed by its except list), equiv, design, structure, parasitics,
corners, grid, crossings, placement, clocks, constrained, exceptions, sdc,
coverage, power (185.4 mW with the slices, an estimate), bench, macros, rtl,
gatesim (20 of 20) and mutants passed. Hold: +16.9, +10.4 and +2.2 ps at SS, TT
and FF; setup +160.3 ps at TT. The figures of signoff's own record were not
written for the ECO revision: the run with ``--record`` was stopped (see below).

``make checks-eco-rev`` (build/checks/eco_rev): check-xreset, check-scan,
check-clocks (worst tree slew 59.8 ps at TT), check-vt (SLVT 10.8%), check-util
and check-ir (0.668% VDD, 0.704% VSS) pass; check-flat fails on the same setup
path (-8.2 ps at SS, 1 endpoint), with hold met (+2.2 ps at FF).

Routing and DRC. The ECO script's new step extracted the routed layout in the
session that then wrote it, and the extraction drops the router's
patches from the wires, as signoff's note says. The first layout, written by the
same script without that step, passed the routing check (its drc was stopped
before it ended). ``10a2aa6`` writes the layout before the extraction and applies the listed swaps in a session of
its own (flow/baboon_adf/eco_swaps.tcl), which keeps the patches. Whether the six
gds/wires shapes came from the same cause was not traced; a probe of the GDS with
klayout finds M2 over each of the five points that the check prints.

Setup. The buffer sits beside place7322, the driver of net7321, yet the path
still lost 17.6 ps: the net had to be drawn again for the buffer's pin, and the
new wire carries 13.0 fF where the base's carried 8.5 fF (3.08 kOhm against
3.01), so place7321/A's slew reads 109.8 ps and the wire 32.4 ps. The loss is in
redrawing the net, wherever the new pin sits. Taking the tap from the register's
own QN net (0.5 fF, 252 Ohm), so that net7321 keeps its wire, is the next step.

Slew. The SLVT swap took job bits 8 and 13 from 365.7 and 374.0 ps to 323.4 and
330.5 ps; a swap does not reach below the limit on a QN net with two long stubs.
A buffer at each of those registers is the next step; 4 cells are left under the
count of 200.

Third layout
------------

The judging job's last step, ``make handoff-eco-rev``, begins with
``make top-eco-rev``, whose stamp found the script changed by ``10a2aa6`` and built
the ECO revision again, which removed the second layout before its hand-off views
and its ``--record`` run were written. The third layout, from ``10a2aa6``, routed in 84 minutes beside a CI
run (the same markers as the second's after each pass, 0 after the seventh), and
its swap step listed and eco_swaps.tcl swapped the same four job registers.
``make eco-count``: 173 added, 23 resized, 196 in all, PASS; ``make eco-rev-equiv``:
PASS; ``make handoff-eco-rev`` wrote its 12 views. A signoff run of frozen, slack
and electrical alone, with this run's pending rows:

.. code-block:: text

   PASS  frozen       7 of 7 items passed (placement: frozen.except allows 19 changes)
   OPEN  electrical   slew/func/SS: 2 pins over; worst eco_function_cell_44/B 0.3305 ns, eco_function_cell_39/B 0.3234 ns
   OPEN  slack        setup/func/SS: -0.008207 ns, u_maint.command_start$_SDFF_PN0_/QN to u_maint.operand[21]$_SDFF_PN0_/D
   SIGNOFF PARTIAL baboon_adf_eco (not signed off)

Its routing, drc, lvs and the rest were not run, so the routing and drc rows
still stand on the second layout's figures.

What failed or is unchecked
---------------------------

- The ECO revision is not signed off. On its second layout: setup (-8.2 ps, one
  endpoint), slew (2 pins), routing and drc (the dropped patches), gds/wires (6
  shapes, not traced) and the signoff record row; IR stays on its 'tool:' row.
- ``10a2aa6`` was tried on a copy of the first layout (the swap list, the count
  limit and a bad line) and built the third layout, whose routing, drc and lvs were
  not judged.
- The hand-off views of the ECO revision come from the third layout, which is not
  signed off; no ``--record`` figures of the ECO revision were written.
- Next steps: take the start tap from u_maint.command_start's own QN net, so that
  net7321 keeps its wire; buffer job bits 8 and 13 at their registers (4 cells are
  left under the count); then the whole signoff run, the checks, the hand-off, the
  release run and ``--record``.
