Run r6: slice clock trunk, full pass
====================================

Run r6 is ``make signoff`` on a clean clone of ``3b8958b`` in a folder of its own.
The slices' clock trunk of that commit had been judged at global route on r4's
placement (runs/baboon_adf_trunk_trial.rst). While the top's tree step ran, trial k4
showed that the register tree's leaf buffer east of the middle column should join
the trunk too, so make was stopped, the clone was moved to ``24244b6`` and make was
started again; it went on from the top's tree stage, since nothing that the slice
or the top's earlier stages read had changed. During the timing ECO's route the
clone was moved to ``69d0b2b``, which changed only the ECO revision's layout script,
documents and a new ``make release`` target. Once the timing ECO stage had written
its stamp, make was stopped and the rest of its recipe was run as two jobs side by
side, with the same commands: the base's signoff runs, checks and hand-off, and the
ECO revision's layout, count, equivalence, signoff run, checks and hand-off.

Figures rest on the slice views and on the fakeram Liberty, which is typical only
with a 10% derate, so every figure that involves the SRAMs is an estimate.

Base flow
---------

The slice rebuilt as in r4 (its inputs had not changed). The top, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - r6
     - r4
   * - tree step: trunk
     - 25 buffers, 7 columns; clkbuf_leaf_37 (the verdict strip's) taken onto the trunk with 7 delay buffers
     - none
   * - tree step: port registers against the mean, SS
     - worst 38.5 ps (u_ingress0.port_endpoint[6])
     - worst 34.0 ps
   * - tree step, after repair (setup / hold)
     - +30.42 / +15.01 ps, 708 hold buffers
     - +30.13 / +14.94 ps, 1,003 hold buffers
   * - global route and repair (setup / hold)
     - +1.39 / +15.02 ps, overflow 0, 12 min
     - +8.98 / +9.26 ps
   * - detailed route
     - 0 violations, 77 min, 24.3 GB
     - 0 violations, 70 min
   * - routed base on signoff's parasitics (setup / hold, SS / FF)
     - -15.88 / +3.83 ps
     - +4.5 ps setup

At global route the slices sat between -13.2 and +40.6 ps of the registers' mean
at SS (u_slice4 the latest, u_slice3 +33.2 ps); the register tree reads about 20 ps
faster on routed wires than on the M6 estimate, and a late slice gets no trim. The
worst setup path at global route before repair was in the issue loop (-36.2 ps at
u_issue.grant_b[36]), as on r4.

Clock tree on the routed base
-----------------------------

The project's clock check on the routed base (``make check-clocks``, run on a copy
of the folder's settings that read r6's databases) passes at every corner and mode,
with a worst slew of 56.8 ps at TT (r4: 7 pins over 60 ps, worst 170.2 ps). A
``signoff run --only parasitics,clocks`` of the routed base, in a folder of its own,
reads the clock pins' slew at 35.0 ps at TT and every port register within the
limit at TT and FF, but one at SS:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.057197 ns (at most 0.05555),
        u_maint.operand[5]$_SDFF_PN0_/CLK at 0.5472, mean 0.49; 1 of 399 port registers over

against 149.1 ps at u_dispatch.rsp_uncorrectable[2] on r4, whose chain the trunk now
replaces. On the timing ECO's layout the clock check of ``make signoff`` passes too,
with a worst slew of 56.7 ps at TT and 60.2 ps at SS.

Timing ECO
----------

The ECO read the routed base at -15.88 ps of setup and +3.83 ps of hold on signoff's
parasitics. It buffered 5 nets over the slew limit at their drivers, repair_design
(20% slew margin) put 25 buffers on 42 nets, setup repair 4 buffers, and hold repair
(15 ps margin) 118 buffers:

.. code-block:: text

   eco: 152 cells added, 167 changed or moved, 5907 cells within the halo, wires of 7780 nets dropped

Its own timing after repair read +10.92 ps setup and +15.00 ps hold. The route then
redrew the 7,780 dropped nets, untimed, in 73 minutes (20,067 markers after the
first pass, 0 after the sixth); r4's ECO dropped 1,484 nets. The flow's final
report of the ECO's layout, on its own extraction, reads -3.27 ps of setup at 4
endpoints, +8.93 ps of hold and one pin over the slew limit. The hold margin held,
but the halo's rerouting took 14 ps of setup that the ECO's 10 ps margin did not
cover.

Signoff runs
------------

The slice: SIGNOFF PASS (27 passed), +113.9 ps of setup at SS and +18.8 ps of hold
at FF, as on r4.

The top, on the timing ECO's layout, with the pending rows of r4 (the row of the
hold class was then replaced by one for setup, since hold now meets):

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.003265 ns (at least 0), u_maint.command_op[2]$_DFF_P_/QN
                   to u_issue.hold[1]$_SDFF_PN0_/D; 4 of 8905 endpoints miss, by 0.005867 ns in all
   OPEN  clocks  fail port_skew/func/SS/core_clk: 0.05843 ns (at most 0.05555),
                   u_maint.operand[5]$_SDFF_PN0_/CLK at 0.5499, mean 0.4915; 1 of 399 port registers over
   OPEN  electrical  fail slew/func/SS: 1 pins over; worst _33538_/B 0.3273 ns (at most 0.32)
   OPEN  ir      fail drop/VDD: 1.9676 % (at most 1.75), 13.8 mV at u_slice4
                 fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5
   SIGNOFF FAIL baboon_adf (not signed off): 26 passed; failed: slack; open: ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - r6
     - r4
   * - setup, SS / TT / FF
     - -3.3 / +182.1 / +242.4 ps
     - +16.3 ps at SS
   * - hold, SS / TT / FF
     - +15.6 / +8.3 / +1.3 ps
     - +10.1 / +3.0 / -4.3 ps
   * - pins over the slew limit, SS
     - 1 (327.3 ps)
     - 4 (365.7 ps)
   * - clock pins' slew at TT (signoff)
     - 39.1 ps
     - 39.4 ps
   * - port registers over 55.5 ps, SS
     - 1 (58.4 ps)
     - 1 (149.1 ps)
   * - IR drop at the slice nodes, VDD / VSS
     - 1.97% / 2.06%
     - 1.97% / 2.06%
   * - cells placed, cell area
     - 23,990, 3,856 um2
     - 24,464, 3,917 um2
   * - power, workload (estimate)
     - 185.3 mW
     - 186.0 mW

DRC, LVS, equivalence, gate simulation, mutants, faults, goals, levels and the
record of runs/signoff.csv pass. The IR row is 'tool:' as on r3 and r4, and was
tried again with signoff 1.6d.

Own checks
----------

check-xreset, check-vt, check-util, check-scan, check-clocks and check-ir pass on the
timing ECO's layout; check-ir reads 0.678% on VDD and 0.704% on VSS at the top's
cells, and 0.17% to 0.33% at the slices on VDD. check-flat fails with the setup miss that signoff reads (-3.3 ps at
SS in the functional mode); its hold (+1.3 ps at FF) and the shift mode meet, and
its figures equal signoff's.

Second timing ECO round (trial)
-------------------------------

``make top-eco-final`` (flow/baboon_adf/eco_final.tcl, commits ``2ed62ed`` to
``f164429``) was run in the r6 clone on the timing ECO's layout, timed on signoff's
parasitics of that layout (``signoff run --only parasitics -D variant=eco``). It
changes only what those parasitics show as a miss, so that the route draws again
only the nets whose pins changed:

.. code-block:: text

   eco_final: 400 core_clk port registers, mean clock arrival 523.7 ps at the slow corner
   eco_final: u_maint.operand\[5\]$_SDFF_PN0_ 63.7 ps after the mean moved from net7889
              to clknet_leaf_7_core_clk_regs (8.4 um away, 522.6 ps)
   eco_final: wire7890 left without a load and removed
   eco_final: net5880, 1 pins over 300 ps, buffered at (137.9, 281.7) halfway from its driver
   eco_final: net7766, 1 pins over 300 ps, buffered at (129.6, 280.4) halfway from its driver
   eco_final: 2 cells added, 0 resized, 1 removed, wires of 6 nets dropped

u_maint.operand[5] is the first flop of scan chain 16, which hung on a clock
repeater of its own 62 um from its leaf buffer; signoff counts it as a port register
because it times scan_in[16] to its scan pin in every mode. Setup repair swapped the
pins of one gate, and the round's own timing read -3.27 ps before and +12.37 ps of
setup after, with +5.15 ps of hold. Two earlier runs of the stage stopped short: the
first left the scan inputs out of the port registers and moved nothing, and the
second stopped with EST-0104 at the first buffer, since the clock pin moves had left
the resizer's estimates inconsistent (the parasitics are now read again after them).

The route's first attempt stopped 9 minutes into the first pass with DRT-1231 on
u_rob1.g_slot[18].stored_verdict[5]/SE, a cell that the round had not touched,
although the pin access step had reported no pin without an access point. The second
attempt, with that cell's nets dropped (its scan enable net of 55 pins and its clock
leaf net of 10 among them), ended after 64 passes with 239 violations, the last 60
passes without progress:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4
   EOL                  0      0      7      0      0
   Metal Spacing       36    132      9      0      0
   Short                0      8     18      1      1
   eolKeepOut           0      3     21      0      3

167 of them are spacing markers at clock nets, which the router had redrawn (137 of
the 177 nets named in the report changed length). The shorts lie on the two new
halfway buffers' nets: net7766 shares an M3 track at x = 137.78 um with net5711 in
the channel that leads to u_maint's operand registers. The stage now fails when its
route leaves any violation, and ``make signoff`` goes on judging the ``eco`` layout.

A signoff run of the ``eco_final`` layout (``-D variant=eco_final``, in a folder of
its own) shows that the round removed the three timing misses: slack, electrical
and clocks fail only on their pending rows, since nothing fails under them any more
(setup, the slew pin and u_maint.operand[5]'s port skew), and LVS passes. That run
was stopped before its drc check had finished, to give memory to the ECO
revision's route, so the drawn layout of the round was not judged.

What failed or is unchecked
---------------------------

- Setup misses by 3.3 ps at the hold bits' base path. The timing ECO's halo of
  2 um around 167 changed or moved cells took 7,780 nets into its route untimed; its
  10 ps setup margin did not cover what that route cost. A second ECO round without
  the halo, or a wider setup margin, was not tried in this run.
- One pin is 7.3 ps over the slew limit, and one port register 2.9 ps outside the
  port skew limit at SS.
- The late slices: u_slice3 and u_slice4 arrive 33 and 41 ps after the registers'
  mean at global route, since the trunk has one more stage to them and a late slice
  gets no trim. Slack on the paths between the levels was not broken down by slice.
- The base's hand-off views were written (``make handoff``, build/handoff/adf_slice
  and build/handoff/baboon_adf). The ECO revision's job was still routing when this
  record was written (its first route stopped on DRT-1231 and ran again), so its
  count, proof, signoff run, checks and hand-off are not in it, and no
  ``make release`` was run.
