Both levels: fourth full pass, with the timing ECO as a stage (r4)
==================================================================

Run r4 is ``make signoff`` on a clean clone of commit ``6f75a74``, moved to
``bef03c1`` while the slice was routed and to ``0364ed6`` while the top was routed.
The commits between them change only the top's tree step (``cts.tcl``,
``port_clocks.tcl``), the timing ECO script (``eco.tcl``), make recipes that run
after the top's flow, and documents, so every stage of both levels ran from the
files of ``0364ed6``. It rebuilt both levels from RTL to GDS in 2 h 18 min at 4
threads (slice) and 12 threads (top), and stopped in the timing ECO stage: its
first ``insert_buffer`` failed with ``EST-0104`` (inconsistent parasitics state),
which a ``global_connect`` before the repair had caused. Commit ``ef4d864`` moved
that step after the route. ``make signoff`` of ``ef4d864`` in the same clone then
found ``spares.tcl`` changed (``efad926``, the adf_maint spares for the next
layout) and began to clear the top from placement, so it was stopped, the base's
results were restored from a hard-linked copy, and the timing ECO stage ran by the
commands of its recipe on r4's routed base. signoff judged the slice and the
ECO's top with a whole ``signoff run`` each, and the project's own checks ran on
them. The hand-off was not written, since its target rebuilds the top's stale
stages. The SRAMs inside the slices rest on the typical-only fakeram Liberty, so
every timing and power figure here is an estimate.

Changes against r3
------------------

- Tree step: tree nets that drive more than 12 buffers and nothing else are split,
  each group of loads with its own BUFx24 (r3: one BUFx24 drove 20 leaf and delay
  buffers over 43 um, 147 ps at their inputs at TT).
- Tree step: free-branch registers that hang on a tree net beside tree buffers and
  arrive more than 20 ps before the registers' mean get a buffer at their own clock
  pin (r3: u_maint.slice_op[1] sat on a level-3 branch net, 60 ps before the mean
  in signoff's port skew).
- Timing ECO: nets over the slew limit on the extracted wires are buffered at their
  drivers, repaired nets are timed on placement estimates instead of wire loads,
  and hold repair keeps 5 ps of hold margin and 25 ps of setup slack (r3: two hold
  buffers on ing0_valid cost 25.6 ps of setup).
- Spares: 80 more beside adf_maint for the ECO revision.
- The top's flow and ECO run at 12 threads (8 in r3).

Trials before the run
---------------------

The ECO's repair was tried on r3's routed base and signoff's parasitics of it,
without routing (the repair part of ``eco.tcl`` alone, 2 threads):

.. list-table::
   :header-rows: 1

   * - Repair
     - hold buffers
     - setup after repair
     - hold after repair
   * - r3's (wire loads on changed nets, hold margin 10 ps)
     - 110
     - +14.1 ps
     - +10.1 ps
   * - placement estimates on changed nets
     - 55
     - +14.1 ps
     - +10.0 ps
   * - and hold margin 5 ps with 25 ps of setup slack kept
     - 20
     - +14.1 ps
     - +5.0 ps

``repair_design`` reported r3's 8 slew violations as repaired with 2 buffers in
both timings, yet signoff found 4 of them unchanged after the route: it judges a
repaired net on a placement estimate of the new wire, shorter than the routed one
into a slice pin. The new step buffers those nets at their drivers first, after
which ``repair_design`` finds none.

The tree step was tried on r3's placement at 4 threads. The split took one net
(two groups of 10 loads, each BUFx24 within 10 um of its loads, 29 to 31 ps at the
loads' inputs in the step's estimate). With the split, repair after the tree ended
at +29.4 ps of setup and +14.9 ps of hold with 1,753 hold buffers (r3: +30.05 ps,
1,728). Delaying every free port register more than 10 ps early took 78 buffers
and left u_maint.slice_op[1] alone, since ``port_register_names`` does not count
it, so that variant was dropped.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - r3
     - r4
   * - tree step, before repair (placement estimate)
     - WNS -219.5 ps
     - WNS -205.9 ps; 2 nets split, 40 buffers at branch registers, both
       ingress gates delayed, port registers within 34.0 ps of the mean
   * - tree step, after repair
     - +30.05 ps, hold +14.92 ps, 1,728 hold buffers
     - +30.13 ps, hold +14.94 ps, 1,003 hold buffers
   * - global route, before repair
     - 308 endpoints, WNS -73.4 ps
     - 179 endpoints, WNS -46.4 ps
   * - global route, after repair
     - +2.92 ps, hold +14.98 ps, 0 overflow
     - +8.98 ps, hold +9.26 ps, 0 overflow, 173 slew buffers, 254 hold buffers
   * - detailed route
     - 0 markers, 83 min at 8 threads
     - 0 markers, 70 min at 12 threads, peak 23.4 GB
   * - routed base on signoff's parasitics (the ECO's first timing)
     - -19.9 ps, hold -9.6 ps
     - +4.5 ps, hold -7.2 ps

The branch-register step took more than the one register that it was written for.
On r4's tree, 40 registers on leaf nets that also drive a repeater of
``repair_clock_nets`` sat 25 to 30 ps before the mean, and each got a BUFx4f at its
clock pin. The flow's own final report of the base was cleared with the stages
when ``make`` found ``spares.tcl`` changed, so the base's last figures here are
the ECO's reading of signoff's parasitics, in one session with scan_en free.

Timing ECO stage
----------------

signoff extracted the routed base (``--only parasitics``), and ``eco.tcl`` of
``ef4d864`` repaired a copy in variant ``eco`` at 12 threads in 58 minutes, most of
it in detailed routing, then the flow's final report and GDS followed (7 minutes)::

   worst slack max 4.50
   worst slack min -7.19
   eco: 7 nets over the slew limit buffered at their drivers
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   worst slack max 11.12
   worst slack min 5.02
   eco: 35 cells added, 38 changed or moved, 1128 cells within the halo, wires of 1484 nets dropped

The route ended with 0 markers, and the flow's final report read +16.3 ps of setup.

Signoff
-------

``signoff run signoff/adf_slice.toml`` gave SIGNOFF PASS (27 passed) in 6.6
minutes. ``signoff run signoff/baboon_adf.toml --record`` of the ECO's layout gave
SIGNOFF FAIL (25 passed; failed: slack, clocks; open: ir, electrical) in 31 minutes
at 12 jobs, with drc, lvs, equiv, rtl, gatesim (20 of 20), mutants, faults, levels
and goals passing. The clone's pending rows were r3's, so the new hold and port-skew
items failed; with the rows now in signoff/pending, ``--only slack,clocks,electrical``
reads them as open.

.. code-block:: text

   fail hold/func/FF: -0.004322 ns (at least 0), ing0_hdr[30] to u_ingress0.port_endpoint[2]$_DFF_P_/D; 5 of 8668 endpoints miss, by 0.006772 ns in all
   fail port_skew/func/SS/core_clk: 0.14908 ns (at most 0.05555), u_dispatch.rsp_uncorrectable[2]$_DFF_P_/CLK at 0.8358, mean 0.6867; 1 of 401 port registers over
   fail slew/func/SS: 4 pins over; worst _33471_/B 0.3657 ns (at most 0.32), _33614_/B 0.3361 ns (at most 0.32)
   fail drop/VDD: 1.967 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42)
   fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855)
   fail pending/setup/*: nothing fails under the pending row baboon_adf:slack:setup/*: remove the row

.. list-table:: The top's ECO layout against r3's (signoff, SS unless named)
   :header-rows: 1

   * - Figure
     - r3 ECO
     - r4 ECO
   * - setup
     - -25.6 ps, 4 endpoints
     - +16.3 ps (u_issue.busy[0] to u_issue.grant_b[36])
   * - hold SS / TT / FF
     - met
     - +10.1 / +3.0 / -4.3 ps (5 endpoints at FF)
   * - slew over 320 ps
     - 4 pins, worst 348 ps
     - 4 pins, worst 365.7 ps
   * - port skew
     - 60.0 ps early (u_maint.slice_op[1])
     - 149.1 ps late (u_dispatch.rsp_uncorrectable[2])
   * - register clock-pin slew, TT
     - 41.9 ps
     - 39.4 ps
   * - IR, slice nodes / top cells (check-ir)
     - 1.97% / 2.06%; 0.96% / 0.53%
     - 1.97% / 2.06%; 0.74% / 0.82%
   * - cell area, power, SLVT share
     - 4,000 um2, 186.1 mW, 10.2%
     - 3,917 um2, 186.0 mW, 11.7%

The top's setup closed: the ECO's repair kept its hold buffers off tight paths, and
r4's tree step left less to repair (1,003 hold buffers against 1,728). Three misses
are new, and all three trace to steps that nothing times afterwards.

- Hold and slew. The ECO timed its repair on signoff's parasitics of the base
  (+5.0 ps of hold, no slew miss after buffering 7 nets), then dropped the wires of
  every net on a cell within 2 um of a changed one, 1,484 nets for 73 cells, to keep
  the router from stopping at pins without access (DRT-1231 on r2). The router drew
  those nets anew, and signoff found 5 hold endpoints at FF and 4 slew pins on them,
  none of which the ECO had seen. The next ECO should drop only the changed cells'
  nets and fall back to the halo on DRT-1231, or time the routed result and repair
  it in a second round.
- Port skew and clock slew. ``repair_clock_nets -max_wire_length 60`` chains
  BUFx6f and BUFx12f repeaters along the tree's long branches, sized on the tree
  step's M6 estimate of the clock wires. On r4's tree one chain runs 158 um from a
  level-3 branch to the leaf buffer of u_dispatch.rsp_uncorrectable[2], which sits
  47 um beyond the register, so the register's clock arrives 149 ps after the mean;
  the step's estimate had put every port register within 34 ps. The same repeaters
  give the 7 tree pins over 60 ps at TT (114.8 ps at wire7903/A, 170.2 ps at
  u_slice2's clock pin behind wire7914). The next tree step should route those
  branches on a set layer and size their repeaters on that layer's resistance, and
  keep leaf buffers within reach of their registers.
- The branch-register step took 40 registers, not the one it was written for. None
  of its buffers lies on the clock paths of u_dispatch.rsp_uncorrectable[2] or of the
  two worst hold endpoints; the other paths were not traced.

Own checks
----------

``make check-xreset check-vt check-util check-scan check-clocks check-flat check-ir
CHECKS_TOP=--require-top`` in the r4 clone (the steps of ``make checks``; the
signoff-case selftest ran as ``make checks-selftest-signoff``):

- xreset, vt (top 11.7% SLVT), util, scan (20 chains) and check-ir pass. check-ir
  reads 0.74% on VDD at clkbuf_leaf_38_core_clk_regs and 0.82% on VSS at
  delaybuf_41_core_clk; the slices read 0.15% to 0.38%.
- check-clocks fails: 7 tree pins over 60 ps at TT, as above.
- check-flat fails: setup +16.3 ps at SS, hold -4.3 ps at FF at 5 endpoints, the same
  figures as signoff.

Second ECO round, tried
-----------------------

A second round of ``eco.tcl`` on the ECO's own routed output, with signoff's
parasitics of that layout and no halo (``ECO_HALO=0``), read +16.3 ps of setup and
-0.9 ps of hold in one session, and then stopped at its first ``insert_buffer``
with ``EST-0104`` (inconsistent parasitics state). Caught, the error recurred on
each of the 4 slew nets and then in ``repair_design``. Removing the fill before the
placement estimates instead of after them (commit ``bba9372``) cured it: the repair
then buffered the 4 nets over the slew limit, added 9 hold buffers and read +16.3 ps
of setup and +5.0 ps of hold on its own timing::

   eco: 4 nets over the slew limit buffered at their drivers
   [INFO RSZ-0032] Inserted 9 hold buffers.
   worst slack max 16.26
   worst slack min 5.01
   eco: 13 cells added, 13 changed or moved, 46 cells within the halo, wires of 68 nets dropped

The route of its 68 nets was stopped unfinished for the session's end: the first
iteration ran over the whole die for 19 minutes at 12 threads and left 674 markers,
the next two 328 and 326, and the fourth was at 181 when it was stopped. The round's
layout was therefore not judged. Its markers fell much more slowly than the first
round's (7,345 to 0 in 58 minutes), which was not looked into.

Not run or not checked
----------------------

- ``make signoff`` did not run in one piece: its ECO stage, the slice's and the top's
  signoff runs and the own checks ran as separate commands in the r4 clone, as
  described above. The hand-off views were not written.
- The flow's own final report of the base and the logs of the top's place, tree,
  route and finish steps were cleared; their figures above were read before that.
- The functional ECO revision was not built on r4's routed top.
- The second ECO round's route did not finish, and its layout was not judged.
