Runs
====

Each row is a run that decided something; its record gives the commands, the
tool's lines and the diagnosis. Timing is setup at SS (0.63 V, 100 C) with 5%
derates and 33 ps of uncertainty, hold at SS and FF. Figures that rest on the
fakeram Liberty (typical only, with a 10% derate) are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Area
     - Cells
     - Record
   * - slice trial
     - ``adf_slice``
     - 3_place
     - +186.5 ps
     - 0
     - +11.4 SS, -12.5 FF (before the tree)
     - not run
     - not run
     - die 9,952 um2, 53.3%
     - 4,970
     - adf_slice_trial.rst
   * - slice trial
     - ``adf_slice``
     - 6_final
     - +180 ps
     - 0
     - +3.7 ps FF
     - 0
     - 0 (router)
     - die 9,952 um2
     - 7,109 with taps
     - adf_slice_trial.rst
   * - slice sign-off
     - ``adf_slice``
     - 6_final, whole signoff run
     - +150 ps
     - 0
     - +11.3 ps SS, +13.5 ps FF
     - 0
     - 0 judged
     - die 9,952 um2, 55.5%
     - 4,935 synthesized, 7,168 placed
     - adf_slice_signoff.rst
   * - slice, rebuilt by make signoff
     - ``adf_slice``
     - 6_final, whole signoff run
     - +149.7 ps
     - 0
     - +11.3 ps SS, +13.5 ps FF
     - 0
     - 0 judged
     - die 9,952 um2
     - 4,935 synthesized
     - baboon_adf_route.rst (SIGNOFF PASS, figures equal to the earlier sign-off)
   * - top, W = 24
     - ``baboon_adf``
     - 3_6 (repair after placement)
     - -167.8 ps at 3_place, -1.1 ps after repair
     - -865 ps, -1.5 ps
     - +9.9 SS, +0.9 FF
     - not run
     - not run
     - die 178,320 um2
     - 26,877
     - window_depth.rst, baboon_adf_placement.rst
   * - top run 1
     - ``baboon_adf``
     - 3_6
     - -115.8 ps, -2.9 ps after repair
     - -1,170 ps, -2.9 ps
     - 0 violations
     - not run
     - not run
     - 83,386 um2 placed, 47%
     - 22,227
     - baboon_adf_placement.rst
   * - top run 2
     - ``baboon_adf``
     - 3_6
     - -87.3 ps, -0.8 ps after repair
     - -527 ps, -0.85 ps
     - 0 violations
     - not run
     - not run
     - 83,386 um2 placed, 47%
     - 21,708
     - baboon_adf_placement.rst
   * - top run 3
     - ``baboon_adf``
     - 3_6
     - -84.2 ps, 0.0 ps after repair
     - -112 ps, 0 after repair
     - 0 violations
     - not run
     - not run
     - 83,486 um2 placed, 47%
     - 22,226
     - baboon_adf_placement.rst
   * - top run 4
     - ``baboon_adf``
     - 3_6
     - -6.2 ps, 0.0 ps after repair
     - -6.2 ps, 0 after repair
     - 0 violations
     - not run
     - not run
     - 83,469 um2 placed, 47%
     - 22,355
     - baboon_adf_placement.rst
   * - top tree trial
     - ``baboon_adf``
     - 5_1_grt (global route, no detailed route)
     - -43.0 ps after repair (placement parasitics); -245.3 ps on global-route parasitics
     - -318 ps; -14,884 ps
     - -88.3 ps; -145.1 ps SS, -135.2 ps FF (895 endpoints)
     - 0
     - not run
     - 83,469 um2 placed
     - 22,355 synthesized
     - baboon_adf_cts_trial.rst
   * - top r1
     - ``baboon_adf``
     - 4_cts (tree and repair)
     - +0.01 ps (-455 ps before repair)
     - 0
     - +15.0 ps (1,072 hold buffers)
     - not run
     - not run
     - 83,809 um2, 47%
     - 22,277 synthesized
     - baboon_adf_route.rst
   * - top r1
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - -7.5 ps
     - -116 ps
     - +13.7 ps (346 more hold buffers)
     - 0
     - not run
     - 83,935 um2, 48%
     - 22,277 synthesized
     - baboon_adf_route.rst
   * - top r1
     - ``baboon_adf``
     - 6_final, whole signoff run
     - -36.8 ps
     - -1,129 ps
     - -7.2 ps SS, -6.8 ps FF (9 endpoints)
     - 0
     - 0 (router); drc deck: M6.W.2 and V7.M7.EN.1 at the grid's via stacks
     - die 178,320 um2, cells 3,855 um2
     - 22,269 synthesized
     - baboon_adf_route.rst
   * - slice r2 (``make signoff``, ``d69bc2e``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps
     - 0
     - +18.8 ps
     - 0
     - 0 (router); drc deck passes
     - die 9,952 um2, cells 998 um2
     - 4,993 synthesized
     - baboon_adf_r2.rst
   * - top r2 (``make signoff``, ``d69bc2e``)
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - +0.12 ps
     - 0
     - +15.0 ps
     - 0
     - not run
     - 
     - 22,269 synthesized
     - baboon_adf_r2.rst
   * - top r2 (``make signoff``, ``d69bc2e``)
     - ``baboon_adf``
     - 6_final, whole signoff run
     - -27.6 ps
     - -602 ps
     - -15.9 ps SS, -9.1 ps TT, -4.3 ps FF
     - 0
     - 0 (router); drc deck passes
     - die 178,320 um2, cells 3,970 um2
     - 22,269 synthesized
     - baboon_adf_r2.rst
   * - top ECO trial r1eco2
     - ``baboon_adf``
     - 6_final after the ECO (no signoff run)
     - -297 ps (final report)
     - -953 ps
     - not judged
     - 
     - 0 (router)
     - 
     - 
     - baboon_adf_r2.rst
   * - grid trial on r2's layout
     - ``baboon_adf``
     - grid rebuilt on 6_final, IR only
     - 
     - 
     - 
     - 
     - not run
     - IR 1.97% / 2.06% (slice nodes), 0.86% / 0.79% (top cells)
     - 
     - baboon_adf_grid_trial.rst
   * - slice r3 (``make signoff``, ``77ab348``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps
     - 0
     - +18.8 ps
     - 0
     - 0 (router); drc deck passes
     - die 9,952 um2, cells 998 um2
     - 4,993 synthesized
     - baboon_adf_r3.rst
   * - top r3 (``make signoff``, ``77ab348``)
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - +2.92 ps
     - 0
     - +14.98 ps
     - 0
     - not run
     - 
     - 22,269 synthesized
     - baboon_adf_r3.rst
   * - top r3 (``make signoff``, ``77ab348``)
     - ``baboon_adf``
     - 6_final, whole signoff run
     - -19.9 ps
     - -45.5 ps
     - -1.8 ps FF, SS and TT met
     - 0
     - 0 (router); drc deck: V8.AUX.1, 281
     - die 178,320 um2, cells 3,992 um2
     - 22,269 synthesized, 25,531 placed
     - baboon_adf_r3.rst
   * - top r3, timing ECO (``31cf855``, judged by ``d34141c``)
     - ``baboon_adf``
     - 6_final of variant eco, whole signoff run
     - -25.6 ps
     - -56.2 ps
     - met
     - 0
     - 0 (router); drc deck passes
     - die 178,320 um2
     - 116 cells changed
     - baboon_adf_r3.rst
   * - slice r4 (``make signoff``, ``0364ed6``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps
     - 0
     - +18.8 ps
     - 0
     - 0 (router); drc deck passes
     - die 9,952 um2, cells 998 um2
     - 4,993 synthesized
     - baboon_adf_r4.rst
   * - top r4 (``make signoff``, ``0364ed6``)
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - +8.98 ps
     - 0
     - +9.26 ps
     - 0
     - not run
     - 
     - 22,269 synthesized
     - baboon_adf_r4.rst
   * - top r4, timing ECO (``ef4d864``)
     - ``baboon_adf``
     - 6_final of variant eco, whole signoff run
     - +16.3 ps
     - 0
     - -4.3 ps FF (5 endpoints), SS and TT met
     - 0
     - 0 (router); drc deck passes
     - die 178,320 um2, cells 3,917 um2
     - 35 cells added, 38 changed or moved; 24,464 placed
     - baboon_adf_r4.rst
   * - top slice-trunk trial k1 (on r4's placement)
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - +16.35 ps
     - 0
     - +14.85 ps
     - 0
     - not run
     - 
     - 24,174 placed
     - baboon_adf_trunk_trial.rst
   * - top slice-trunk trial k4 (on r4's placement)
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - +10.47 ps
     - 0
     - +15.00 ps
     - 0
     - not run
     - 
     - 
     - baboon_adf_trunk_trial.rst
   * - top r6 (``make signoff``, ``3b8958b`` moved to ``24244b6``)
     - ``baboon_adf``
     - 5_1_grt (global route and repair)
     - +1.39 ps
     - 0
     - +15.02 ps
     - 0
     - not run
     - 
     - 
     - baboon_adf_r6.rst
   * - top r6, routed base
     - ``baboon_adf``
     - 6_final of variant base, on signoff's parasitics
     - -15.88 ps
     - 
     - +3.83 ps
     - 0
     - 0 (router)
     - die 178,320 um2
     - 
     - baboon_adf_r6.rst
   * - slice r6 (``make signoff``, ``3b8958b``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps
     - 0
     - +18.8 ps
     - 0
     - 0 (router); drc deck passes
     - die 9,952 um2, cells 998 um2
     - 4,993 synthesized
     - baboon_adf_r6.rst
   * - top r6, timing ECO (``69d0b2b``)
     - ``baboon_adf``
     - 6_final of variant eco, whole signoff run
     - -3.3 ps (4 endpoints)
     - -5.9 ps
     - +1.3 ps FF, SS and TT met
     - 0
     - 0 (router); drc deck passes
     - die 178,320 um2, cells 3,856 um2
     - 152 cells added, 167 changed or moved; 23,990 placed
     - baboon_adf_r6.rst
   * - top r6, second timing ECO round (trial, ``f164429``)
     - ``baboon_adf``
     - 6_final of variant eco_final; signoff run stopped after slack, clocks, electrical and LVS
     - +12.4 ps (own timing); signoff setup met
     - 0
     - +5.2 ps (own timing)
     - 
     - 239 (router, shorts among them); route failed
     - 
     - 2 cells added, 1 removed, 1 clock pin moved
     - baboon_adf_r6.rst
   * - slice r7 (``make signoff``, ``7799b95``)
     - ``adf_slice``
     - 6_final, whole signoff run and release run
     - +113.9 ps
     - 0
     - +18.8 ps FF
     - 0
     - 0 judged
     - die 9,952 um2
     - 4,993 synthesized
     - baboon_adf_r7.rst (SIGNOFF PASS, also under --release)
   * - top r7, routed base (``f6c41af``)
     - ``baboon_adf``
     - 6_final of variant base
     - -69.3 ps (extracted)
     - -1,187 ps
     - +4.0 ps (extracted)
     - 0
     - 0 (router)
     - die 178,320 um2
     - 22,269 synthesized
     - baboon_adf_r7.rst
   * - top r7, timing ECO (``f6c41af``)
     - ``baboon_adf``
     - 6_final of variant eco; signoff run stopped after slack, clocks and electrical
     - +9.4 ps
     - 0
     - +0.4 ps FF
     - 0
     - 0 (router)
     - 
     - 137 cells added, 182 changed or moved
     - baboon_adf_r7.rst
   * - top r7, last ECO round (``bd1a98b``)
     - ``baboon_adf``
     - 6_final of variant eco_final, release run
     - +9.4 ps
     - 0
     - +0.4 ps FF, SS and TT met
     - 0
     - 0 (router); drc deck passes
     - die 178,320 um2, cells 3,853 um2
     - 2 drivers swapped to SLVT, no wire drawn
     - baboon_adf_r7.rst
   * - top r7, ECO revision (``bd1a98b``)
     - ``baboon_adf``
     - eco_rev route killed for lack of memory in its last pass
     - +63.1 ps at the patched registers (own timing, global-route estimates)
     - 
     - +48.4 ps FF at the patched registers
     - 
     - 1 left when killed
     - 
     - 212 spares used, 142 added, 19 replaced, 26 repair cells
     - baboon_adf_r7.rst
   * - top r8, ECO revision, first layout (``bfa87b4``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff run stopped in drc
     - -21.2 ps (u_maint.operand[21])
     - -57.7 ps, 7 endpoints
     - met at every corner
     - 0
     - 0 (router); routing check passes
     - die 178,320 um2
     - 188 cells changed (169 added, 19 resized), proved equivalent; 12 slew pins; frozen placement fails on the 19 grown gates
     - baboon_adf_eco_r8.rst
   * - top r8, ECO revision, second layout (``910eb1c``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff and release runs
     - -8.2 ps (u_maint.operand[21])
     - -8.2 ps, 1 endpoint
     - +2.2 ps FF, SS and TT met
     - 0
     - 0 (router); routing and drc fail (wire patches dropped by the script's extraction)
     - die 178,320 um2
     - 196 cells changed (173 added, 23 resized), proved equivalent; 2 slew pins; SIGNOFF FAIL
     - baboon_adf_eco_r8.rst
   * - top r8, ECO revision, third layout (``10a2aa6``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff run of frozen, slack and electrical only
     - -8.2 ps (u_maint.operand[21])
     - -8.2 ps, 1 endpoint
     - not run
     - 0
     - 0 (router); routing, drc and lvs not run
     - die 178,320 um2
     - 196 cells changed, proved equivalent; 2 slew pins; frozen passes
     - baboon_adf_eco_r8.rst
   * - top r9, ECO revision, third layout in full (``10a2aa6``)
     - ``baboon_adf``
     - eco_rev 6_final (copied to eco_rev_l3), whole signoff run
     - -8.2 ps (u_maint.operand[21])
     - -8.2 ps, 1 endpoint
     - +2.2 ps FF
     - 0
     - routing, drc and lvs pass
     - die 178,320 um2
     - 196 cells changed; 2 slew pins; SIGNOFF FAIL only on the pending rows that nothing failed under, and open on slack, electrical, ir and record
     - baboon_adf_eco_r9.rst
   * - top r9, ECO revision, fourth layout (``d7a6e52``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff run with ``--record`` and release run
     - +7.0 ps (u_maint.command_op[2] to u_issue.hold[13]; -5.9 ps before the setup stage's one swap)
     - 0
     - +9.8 SS, +2.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 199 cells changed (177 added, 22 resized), proved equivalent; SIGNOFF OPEN (29 passed, ir open on its 'tool:' row); release run SIGNOFF FAIL on ir alone
     - baboon_adf_eco_r9.rst
   * - slice r10 (``make signoff``, clean clone of ``9ba9b03``)
     - ``adf_slice``
     - 6_final, whole signoff run and release run
     - +113.9 ps
     - 0
     - +18.8 ps FF
     - 0
     - 0 judged
     - die 9,952 um2
     - 4,993 synthesized; routed netlist the same as r7's
     - baboon_adf_r10.rst (SIGNOFF PASS, also under --release)
   * - top r10, routed base (``9ba9b03``)
     - ``baboon_adf``
     - 6_final of variant base
     - -66.7 ps (flow's extraction)
     - -899 ps
     - +3.9 ps (signoff's extraction)
     - 0
     - 0 (router)
     - die 178,320 um2
     - 22,269 synthesized
     - baboon_adf_r10.rst
   * - top r10, timing ECO, first attempt (``9ba9b03``)
     - ``baboon_adf``
     - 6_final of variant eco; the last round's extraction failed on net7857, open after a pin swap
     - +25.5 ps (own timing after repair)
     - 0
     - +15.0 ps (own timing)
     - 0
     - 0 (router), 1 open net
     - 
     - 153 cells added, 183 changed or moved
     - baboon_adf_r10.rst
   * - top r10, timing ECO and last round, second and third attempts (``4538477``, ``b36456c``)
     - ``baboon_adf``
     - 6_final of variant eco_final, signoff run stopped after slack
     - -1.0 ps (u_maint.command_start to u_maint.operand[16], 1 endpoint); the ECO's layout -9.7 ps before the last round
     - -1.0 ps
     - +11.5 ps (the last round's timing)
     - 0
     - 0 (router); parasitics pass
     - die 178,320 um2
     - last round: 2 cells added, 3 resized, 4 nets routed again
     - baboon_adf_r10.rst
   * - top r10, threshold-voltage round (``69e1f8c``)
     - ``baboon_adf``
     - 6_final of variant eco_vt, whole signoff run
     - +5.1 ps SS (to u_maint.operand[18]), +182.8 ps TT
     - 0
     - +17.8 SS, +6.9 FF (ing0_hdr[60])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 1 cell swapped to SLVT (wire7772); SIGNOFF OPEN (30 passed, ir open on its 'tool:' row)
     - baboon_adf_r10.rst
   * - top r10, ECO revision (``69e1f8c``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff run and release run
     - +3.2 ps SS (to u_maint.operand[18]), +180.6 ps TT
     - 0
     - +13.2 SS, +1.7 FF (ing1_hdr[63])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 199 cells changed (177 added, 22 resized), proved equivalent; SIGNOFF OPEN (30 passed, ir open on its 'tool:' row); release runs of both tops SIGNOFF FAIL on ir alone; checks-eco-rev fails on clock-tree slew at TT (60.1 ps, net7886)
     - baboon_adf_r10.rst
   * - top r11, threshold-voltage round with the clock-load swap (``6fc30a5``, r10's build copied)
     - ``baboon_adf``
     - 6_final of variant eco_vt, whole signoff run, own checks and release run
     - +5.1 ps SS (to u_maint.operand[18]), +183.1 ps TT
     - 0
     - +17.5 SS, +7.8 FF (ing0_hdr[60])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 9 leaf buffers on net7886 to RVT, 1 cell to SLVT; clock-tree slew at TT 58.2 ps; SIGNOFF OPEN (30 passed, ir open on its 'tool:' row); release run SIGNOFF FAIL on ir alone (30 passed); slice release run SIGNOFF PASS; own checks pass
     - baboon_adf_r11.rst
   * - top r11, ECO revision (``6fc30a5``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff run, own checks and release run
     - +3.2 ps SS (to u_maint.operand[18]), +177.7 ps TT
     - 0
     - +12.9 SS, +2.2 FF (ing1_hdr[63])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 199 cells changed (177 added, 22 resized), proved equivalent; clock-tree slew at TT 58.4 ps; SIGNOFF OPEN (30 passed, ir open on its 'tool:' row); release run SIGNOFF FAIL on ir alone (30 passed); own checks pass
     - baboon_adf_r11.rst
   * - slice r12 (``make signoff``, clean clone of ``9d5b969``)
     - ``adf_slice``
     - 6_final, whole signoff run and release run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every report figure as r11's; SIGNOFF PASS (28 passed), also under --release
     - baboon_adf_r12.rst
   * - top r12, base (``make signoff``, clean clone of ``9d5b969``)
     - ``baboon_adf``
     - 6_final of variant eco_vt, whole signoff run, own checks and release run
     - +17.3 ps SS (to u_issue.grant_b[30]), +173.2 ps TT
     - 0
     - +9.7 SS, +1.7 FF (ing1_hdr[43])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - a new layout from the tree step on (two cloned gates' database order); timing ECO from -44.3 ps; 9 leaf buffers on net7886 to RVT, none to SLVT; clock-tree slew at TT 57.8 ps; SIGNOFF OPEN (30 passed, ir open on its 'tool:' row); release run SIGNOFF FAIL on ir alone (30 passed); own checks pass
     - baboon_adf_r12.rst
   * - top r12, ECO revision (``9d5b969``)
     - ``baboon_adf``
     - eco_rev 6_final, signoff run and own checks
     - +10.3 ps SS (to u_issue.grant_b[30]), +167.1 ps TT
     - 0
     - +11.7 SS, +0.8 FF (ing1_hdr[63])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 199 cells changed (177 added, 22 resized), proved equivalent; SIGNOFF FAIL (29 passed): slew 328.2 ps at eco_function_cell_44/B over 320 ps, ir open on its 'tool:' row; own checks pass
     - baboon_adf_r12.rst
   * - top r13, ECO revision (``0c130d3``, on r12's base and ECO script layout)
     - ``baboon_adf``
     - eco_rev 6_final after the slew stage, signoff run, release run and own checks
     - +10.2 ps SS (to u_issue.grant_b[30]), +165.5 ps TT
     - 0
     - +13.2 SS, +0.9 FF (ing1_hdr[63])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - job_qn_13's patch loads buffered and rerouted (u_maint.job[13] back to LVT), 199 cells changed (178 added, 21 resized), proved equivalent; worst slew 314.4 ps (base pin); SIGNOFF OPEN (30 passed, ir open on its 'tool:' row); release run SIGNOFF FAIL on ir alone; own checks pass
     - baboon_adf_r13.rst
   * - slice r14 (make signoff's steps, clean clone of ``0097e95``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every figure as r12's; SIGNOFF PASS (28 passed)
     - baboon_adf_r14.rst
   * - top r14, base (RTL of ``0097e95``; stage inputs of ``b467eeb``, resumed from stamps)
     - ``baboon_adf``
     - 6_final of variant eco_vt, whole signoff run, own checks
     - +18.9 ps SS (to u_issue.grant_b[30]), +150.2 ps TT
     - 0
     - +25.0 SS, +9.2 FF (reg_wdata[30])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 21,625 synthesized; clock-tree slew at TT 74.9 ps at clkbuf_leaf_0_core_clk/A (check-clocks and check-flat fail); SIGNOFF FAIL (28 passed; rtl, whose row is now pending 'tool:', and record, re-recorded); ir open on its 'tool:' row; other own checks pass
     - baboon_adf_r14.rst
   * - top r14, ECO revision (window-write ECO, ``20d13f6``; timing stage again at ``01231c0``)
     - ``baboon_adf``
     - eco_rev 6_final after the timing stage, signoff run and own checks
     - +7.5 ps SS (to u_maint.drained[0]), +148.6 ps TT
     - 0
     - +24.6 SS, +9.8 FF (u_ingress1.port_job[15])
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - 154 cells changed (145 added, 9 resized), proved equivalent, frozen passes; clock-tree slew at TT 74.8 ps (check-clocks and check-flat fail, the base's net); SIGNOFF FAIL (28 passed) on record alone, re-recorded; rtl and ir open on their 'tool:' rows; other own checks pass
     - baboon_adf_r14.rst
   * - slice r15 (make signoff, clean clone of ``020f56b``, again at ``4512758`` and ``9213c66``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every figure as r14's; SIGNOFF PASS (28 passed); clock-tree slew 58.6 ps at SS
     - baboon_adf_r15.rst
   * - top r15, base (``9213c66``; not finished)
     - ``baboon_adf``
     - 5_1_grt (global route and clock slew repair); detailed routing and later not yet run
     - +30.2 ps (global route estimate)
     - 0
     - +14.2 (global route estimate)
     - 0 (r15 at ``020f56b``: 124, GRT-0116)
     - not run
     - die 178,320 um2
     - 21,809 synthesized; signoff rtl passes on the placed base; 11 clock buffers sized up and 44 added on the global route, every clock net at most 40.9 ps at SS there; slices 3 and 4 clocked 137 and 140 ps after the register mean at SS
     - baboon_adf_r15.rst
   * - slice r16 (make signoff, clean clone of ``8b7c43d``, new machine)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every figure as r14's; SIGNOFF PASS (28 passed)
     - baboon_adf_r16.rst
   * - top r16, base (``8b7c43d``; ended at the first timing ECO round)
     - ``baboon_adf``
     - 6_final of the base (before the timing ECO rounds)
     - -1.7 ps (flow's final report)
     - -3.4 ps
     - +4.1 FF (flow's final report)
     - 0
     - 0 (router)
     - die 178,320 um2
     - 21,809 synthesized; the global route and clock slew repair repeat r15's exactly; check-clocks passes on the routed base, worst 39.8 ps at SS
     - baboon_adf_r16.rst
   * - slice r17 (make signoff, clean clone of ``0de9044``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every figure as r14's; SIGNOFF PASS (28 passed)
     - baboon_adf_r17.rst
   * - top r17, base (``0de9044``, then ``3c23e91``; ended in the first timing ECO round)
     - ``baboon_adf``
     - 6_final of the base (before the timing ECO rounds)
     - -3.8 ps (flow's final report)
     - -19.8 ps
     - +3.7 FF (flow's final report)
     - 0
     - 0 (router)
     - die 178,320 um2
     - 21,809 synthesized; global route and clock slew repair as r15's and r16's, detailed route parted from r16's; signoff rtl passes on the routed base; check-clocks passes on the routed base, worst 40.4 ps at SS
     - baboon_adf_r17.rst
   * - slice r18 (make signoff, clean clone of ``61e1cbc``, then ``6881dac``)
     - ``adf_slice``
     - 6_final, whole signoff run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every figure as r14's; SIGNOFF PASS (28 passed)
     - baboon_adf_r18.rst
   * - top r18, base (``6881dac``; the first timing ECO round's route left 4,835 violations)
     - ``baboon_adf``
     - 6_final of the base (before the timing ECO rounds)
     - -0.39 ps (flow's final report)
     - -0.39 ps
     - +2.35 FF (flow's final report)
     - 0
     - 0 (router)
     - die 178,320 um2
     - 21,809 synthesized; global route and clock slew repair as r15's to r17's, detailed route parted from r17's; the last round, on the first round's layout, removed clock_slew_2_429732, clock_slew_2_439733 and their repeaters and its route read the guides without DRT-0222
     - baboon_adf_r18.rst
   * - slice r19 (make signoff, r18's build folder, ``dfdf9be``, then ``6dd8d59``)
     - ``adf_slice``
     - 6_final (r18's, by its stamps), whole signoff run
     - +113.9 ps SS
     - 0
     - +38.8 SS, +18.8 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 9,951.7 um2
     - 4,993 synthesized; every figure as r14's; SIGNOFF PASS (28 passed)
     - baboon_adf_r19.rst
   * - top r19, base (``6dd8d59``: the first timing ECO round routes every net again)
     - ``baboon_adf``
     - 6_final of variant ``eco_vt``, whole signoff run
     - +5.69 ps SS
     - 0
     - +10.3 SS, +0.013 FF
     - 0
     - 0 (router); routing, drc and lvs pass
     - die 178,320 um2
     - signoff synth_cells 21,801; routes of the three rounds in sessions of their own, no DRT-1231 stop; SIGNOFF FAIL: clocks (86.2 ps at TT at four clock pins of net8280, drawn 3.5 times as long as on the base) and record (wire length), ir open ('tool:'); ECO revision not built
     - baboon_adf_r19.rst
