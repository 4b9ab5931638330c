Both levels: third full pass, with the post-route timing ECO (r3)
==================================================================

Run r3 is ``make signoff`` on a clean clone of commit ``300d8df``, moved to
``77ab348`` before its first top stage (the commits between them change only the
top's tree step and ``config.mk``, and the slice's inputs are the same in both). It
rebuilt both levels from RTL to GDS, judged each with a whole ``signoff run``, ran
the project's own checks and wrote the hand-off views. The post-route timing ECO,
which later became a stage of ``make signoff`` (``make top-eco``), then ran on r3's
routed top in a clone of commit ``31cf855`` with a copy of r3's build, and the ECO's
layout was judged by commit ``d34141c``'s configuration and checks. The SRAMs inside
the slices rest on the typical-only fakeram Liberty, so every timing and power figure
here is an estimate.

Changes against r2
------------------

- Power grid: M8 and M9 straps of 1.8 um at a 5.4 um pitch, a slices' grid halo of
  0.54 um, and 20 um bump pads (runs/baboon_adf_grid_trial.rst).
- Tree step: ``repair_clock_nets -max_wire_length 60`` after the tree, the core scan
  inputs repaired for hold with 30 ps more margin, and a hold repair that stops at
  its cap.
- Repair: 30 ps of setup margin and slew and capacitance margins of 20% and 10%
  through the tree and global route.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - r2
     - r3
   * - tree step, before repair (placement estimate)
     - WNS -167.9 ps
     - WNS -219.5 ps, 38 buffers in 24 long clock nets
   * - tree step, after repair
     - +0.36 ps short of 0, hold +15.0 ps, 2,074 hold buffers
     - +30.05 ps, hold +14.92 ps, 1,728 hold buffers
   * - global route, before repair
     - 191 endpoints
     - 308 endpoints, WNS -73.4 ps
   * - global route, after repair
     - +0.12 ps, hold +15.0 ps
     - +2.92 ps, hold +14.98 ps, 0 overflow, 153 slew buffers, 261 hold buffers
   * - detailed route
     - 0 markers, 70 min
     - 0 markers, 83 min
   * - flow's final report, setup
     - not recorded
     - -19.9 ps (TNS -45.5 ps)

Repair reached only +2.9 of its 30 ps margin at global route: the estimate moved
from +30 ps at the tree to -73 ps at global route, and 17 minutes of repair
recovered 76 ps of it.

Base layout, signoff
--------------------

``signoff run signoff/baboon_adf.toml`` of 77ab348 (variant base) gave SIGNOFF FAIL
(24 passed; failed: drc, clocks; open: ir, slack, electrical). The slice gave
SIGNOFF PASS (27 passed).

.. code-block:: text

   fail setup/func/SS: -0.019903 ns, u_maint.slice_op[2]$_SDFF_PN1_/QN to u_maint.operand[42]$_SDFF_PN0_/D; 3 of 8905 endpoints miss
   fail hold/func/FF: -0.001836 ns, u_dispatch.lookup_verdict[26]$_DFF_P_/QN to u_rob0.g_slot[0].stored_verdict[10]$_DFF_P_/D; 5 of 8668 endpoints miss
   fail slew/func/SS: 8 pins over; worst _33475_/B 0.4061 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.060204 ns (at most 0.05555), u_maint.slice_op[1]$_SDFF_PN1_/CLK at 0.6782, mean 0.7384
   fail drop/VDD: 1.967 % (at most 1.75), 13.8 mV at u_slice4 (384.372, 120.42)
   fail drop/VSS: 2.0626 % (at most 1.75), 14.4 mV at u_slice5 (38.58, 301.855)
   fail rule/V8.AUX.1: 281 of 'V8 must be inside M8 and M9' at (225.89, 210.12) and 278 more

.. list-table:: Base layout against r2 (signoff, SS unless named)
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - setup
     - -27.6 ps, 82 endpoints (issue loop)
     - -19.9 ps, 3 endpoints (u_maint operand)
   * - hold SS / TT / FF
     - -15.9 / -9.1 / -4.3 ps (scan_in[17])
     - +18.5 / +8.4 / -1.8 ps (5 endpoints at FF)
   * - slew over 320 ps
     - 46 pins
     - 8 pins
   * - port skew
     - 49.9 ps
     - 60.2 ps (limit 55.5)
   * - IR, worst of each rail
     - 5.85% / 5.75%
     - 1.97% / 2.06% (slice nodes)
   * - IR, the top's own cells
     - 3.0% (VDD)
     - 0.74% / 0.73%
   * - cell area, power
     - 3,970 um2, 185.6 mW
     - 3,992 um2, 186.1 mW

The issue loop's 82 endpoints closed: the loop's worst path now ends at
u_maint.operand with -19.9 ps. Hold at the scan inputs closed with the extra
margin. The new port skew miss comes from the tree step: the repeaters of
``repair_clock_nets`` left u_maint.slice_op[1]'s branch 60 ps before the registers'
mean, and ``port_clocks.tcl`` moves only gated branches.

Own checks on the base layout (``make checks`` of 77ab348): xreset, vt, util and
scan pass. check-clocks fails with 19 tree pins over 60 ps at TT, the worst
delaybuf_22_core_clk/A at 144.8 ps. These are the inputs of the 20 BUFx24 leaf and
delay buffers on clknet_2_2_1_core_clk, a net of 43 um driven by one BUFx24. The
repeaters fixed long wires, but not that load. check-flat fails with the top's
setup and hold misses.

IR drop: how signoff feeds a slice
----------------------------------

A rerun of signoff's own IR script on a copy of r2's layout, with the resistor
network written out, showed that the analysis ties each slice's whole current to
one node at the centre of the bounding box of its supply pins. That node is tied by
1 mOhm to each of the slice's 19 M5 pin strips at mid-height, where no via of the
top lands::

   R622191 ITermNode_M1_177012_301860 Node_M5_150228_301860 R=1.000000e-03
   R1645519 Node_M5_177012_297380 Node_M5_177012_301860 R=1.728533e+01

Each strip's share then runs along the slice's own M5 strap (17.3 Ohm on a 4.48 um
stub) to the nearest stack. At u_slice7 that stub took 16.9 mV of r2's 40.9 mV. The
strips are the slice's metal, whose drop the slice's own run judges (0.144% of its
0.25% share), so the top's figure counts it twice. The project's check-ir spreads
each slice's current over the via landings on its pin strips (589 to 608 a slice and
rail on r3) and reads, on r3's base layout:

.. list-table::
   :header-rows: 1

   * - Rail
     - signoff, worst (slice node)
     - signoff, top cells
     - check-ir, worst
     - check-ir, slices
   * - VDD
     - 1.97%
     - 0.74%
     - 0.59% (top cells)
     - 0.17% to 0.33%
   * - VSS
     - 2.06%
     - 0.73%
     - 0.53% (top cells)
     - 0.15% to 0.38%

The IR row in signoff/pending therefore starts with 'tool:'. The layer breakdown of
r2's drop (``scripts/checks/ir_breakdown.py``) put 9 to 21 mV on M9 and 9 to 17 mV
on the slices' M5 stubs.

Timing ECO stage
----------------

``make top-eco`` of commit ``31cf855`` ran on a copy of r3's build. signoff
extracted the routed base (``--only parasitics``, 2 minutes), and
``flow/baboon_adf/eco.tcl`` repaired a copy in variant ``eco`` on that SPEF at 8
threads::

   tns max -45.47
   worst slack max -19.90
   worst slack min -9.60
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 8 nets.
       final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   14.142 | ...
   [INFO RSZ-0046] Found 134 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco: 112 cells added, 116 changed or moved, 2722 cells within the halo, wires of 3270 nets dropped

The route of the dropped nets took 85 minutes at 8 threads (peak 23 GB) and ended
with 0 markers, without a DRT-1231 stop. ``eco_count.py`` between the base and the
ECO's final databases: 112 cells added, 4 resized, none removed or moved. The
36 partial M8-M9 via arrays were then removed from the ECO's database by
``flow/baboon_adf/grid_vias.tcl`` (commit ``6a2aa46``, which ``eco.tcl`` now runs at
its end), and its DEF and GDS written again. ``signoff run
signoff/baboon_adf.toml --record`` of commit ``d34141c`` judged that layout.

.. list-table:: Timing ECO's layout against the base layout (signoff)
   :header-rows: 1

   * - Figure
     - r3 base
     - r3 ECO
   * - setup, SS
     - -19.9 ps, 3 endpoints
     - -25.6 ps, 4 endpoints
   * - hold, SS / TT / FF
     - +18.5 / +8.4 / -1.8 ps
     - met at every corner and mode
   * - slew over 320 ps, SS
     - 8 pins
     - 4 pins, worst 348 ps
   * - port skew
     - 60.2 ps
     - 60.0 ps
   * - drc
     - V8.AUX.1, 281 markers
     - passes (370 of 1849 windows)

The ECO closed the base's setup and hold misses, but its own timing was wrong on
the nets it changed: repair after the route has no parasitics for new wires and
took wire loads (``EST-0027``). Two of its hold buffers went onto the input
``ing0_valid`` (hold10824, hold10825), whose path to u_maint.drained[0] and
u_ingress0.sequence_following now misses setup by 25.6 ps. The next ECO should
repair hold with a setup margin and time the changed nets by placement estimates.

.. code-block:: text

   fail setup/func/SS: -0.025605 ns (at least 0), ing0_valid to u_maint.drained[0]$_SDFF_PN0_/D; 4 of 8905 endpoints miss

The top's whole run gave SIGNOFF OPEN (25 passed; open: ir, slack, clocks,
electrical), with drc, lvs, equiv, gatesim (20 of 20), faults and goals passing.
Register clock-pin slew at TT fell to 41.9 ps (r2: 59.1 ps). Power 186.1 mW, cell
area 4,000 um2 (estimates).

Own checks on the ECO's layout (commit ``d34141c``): xreset, vt (top 10.2% SLVT),
util, scan (20 chains) and check-ir pass. check-ir reads 0.96% on VDD, at a buffer
at (246.1, 207.1) below the notch where the partial vias were removed (0.59% on the
base layout), and 0.53% on VSS; the slices read 0.15% to 0.37%. check-clocks fails
as on the base layout (19 pins, worst 147.0 ps at TT). check-flat reads setup
-25.6 ps at SS like signoff, hold +36.1 ps SS and +3.7 ps FF; the 11 ps by which it
read hold worse than signoff on r2 is gone, since it now takes the budgets from the
top's own registers. The signoff-case selftest first failed on its own bad input,
whose feed point no longer lay on a strap of the new grid; the input was moved onto
the grid, where it reads 63.6% and 50.0%.

Not run or not checked
----------------------

- The base layout's drc failure (V8.AUX.1) was judged only on the 370 of 1849
  windows that signoff's deck drew. The fix (``flow/baboon_adf/grid_vias.tcl``)
  removed 36 via arrays; no M8 strap was left without a via.
- The functional ECO revision's layout was not built on r3.
