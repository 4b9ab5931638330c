Top: slice clock trunk trial
============================

Run r4 failed the project's clock check at seven tree pins (``make check-clocks``,
TT, limit 60 ps): u_slice2's clock pin at 170.2 ps, u_slice3's at 76.4 ps, and five
repeaters of ``repair_clock_nets`` at 66 to 115 ps. Its port skew miss
(u_dispatch.rsp_uncorrectable[2], 149.1 ps late at SS) sat behind the same kind of
repeater chain. This record traces the cause on r4's layout and judges the fix,
the slices' own trunk (``flow/baboon_adf/slice_trunk.tcl``, commits ``3b8958b`` and
``24244b6``), on r4's placement. Figures rest on the slice views, whose SRAMs are modelled at the
typical corner only, so they are estimates.

Cause
-----

A script read each clock net of r4's base ``5_1_grt.odb`` and ``6_final.odb``: its
pins' bounding box (HPWL), its guides and its routed wire by layer. Every failing
pin is on a net that the router took far around its span:

.. code-block:: text

   net      driver                    span   routed  M6+M7  ratio  load at its end
   net7923  wire7924 BUFx4f            40.2   154.0  152.7   3.84  wire7923/A  85.8 ps
   net7888  wire7889 BUFx16f           54.1   198.3  196.5   3.66  wire7924/A  89.2 ps
   net7902  wire7903 BUFx6f            46.5   152.2  151.2   3.27  wire7902/A  66.0 ps
   net7920  wire7921 BUFx6f            56.8   178.7  177.9   3.14  wire7886/A  88.4 ps
   net7913  wire7914 BUFx12f           63.9   192.4  126.4   3.01  u_slice2/core_clk 170.2 ps
   net7903  max_length7904 BUFx12f     72.1   207.1  205.5   2.87  wire7903/A 114.8 ps
   net7922  wire7923 BUFx12f           57.8    60.7    0.0   1.05  u_slice3/core_clk  76.4 ps

(um; slews at TT from ``make check-clocks`` on the ECO layout, whose clock nets are
the base's.) The drivers sit in the 10.8 um band between the two slice rows, where
the slice clock pins are, and the loads sit along it to the east. The band's
horizontal capacity is taken by the slice buses (the congestion report of global
routing names ``req_data``, ``req_tag`` and ``slice_rsp_verdict`` nets at its
overflowing gcells). Global routing holds a clock net that drives only buffers to
M6 and M7, so such a net found no M6 track in the band and was guided down over the
slices, for example net7903 from y = 167 um to y = 112 um and back up to 206 um. A
net that drives a slice pin is a leaf net and may use the signal layers: net7922
took 50.6 um of M2 (46 ohm/um against 12 on M6). No detour shows at the tree step,
whose estimate is a straight M6 wire, so ``repair_clock_nets`` sized the repeaters
for 40 to 70 um.

Fix
---

The slice clock pins are taken off ``core_clk`` before the tree, so that the tree
builder drives only the top's registers and clock gates, and after it they are fed
from a trunk that keeps out of the band: a buffer beside the clock port, buffers
along the bottom band every 110 um, a tap on the trunk for each column of slice
pins, a riser up the nearest channel between the lower slices with a repeater at
most every 110 um, and a buffer beside the pins (BUFx24, BUFx12f beside the pins).
The slice trims and the rest of the tree step follow unchanged.

Trials
------

Variants of ``build/baboon_adf`` in a scratch checkout, each starting from r4's
``3_place.odb`` and ``3_place.sdc``, at 3 and 4 threads:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/baboon_adf/config.mk \
     WORK_HOME=$PWD/build/baboon_adf FLOW_VARIANT=k2 NUM_CORES=3 do-cts
   make ... FLOW_VARIANT=k1 NUM_CORES=4 do-5_1_grt

k1 chained the trunk through a buffer at every column's tap; k2 spaces the band's
buffers by distance, which removed one stage ahead of the farthest slice; k4 adds
the register tree's leaf buffer east of the middle column as a column of its own
(below).

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (recorded)
     - k1
     - k2
     - k4
   * - trunk buffers
     - none
     - 19
     - 22
     - 25, and 6 delay buffers
   * - slices against the register mean, before trims, SS
     - all early
     - -87 .. +53 ps
     - -85 .. +20 ps
     - as k2
   * - port registers against the mean, SS, after the step
     - worst 34.0 ps
     - 
     - 
     - worst 40.5 ps, none over 55.6 ps
   * - after the tree step's repair (setup / hold, estimate)
     - +30.13 / +14.94 ps
     - +30.36 / +14.91 ps
     - +30.36 / +14.91 ps
     - +30.27 / +14.99 ps
   * - hold buffers at the tree step
     - 1,003
     - 908
     - 906
     - 715
   * - after global route and repair (setup / hold)
     - +8.98 / +9.26 ps
     - +16.35 / +14.85 ps
     - not run
     - +10.47 / +15.00 ps
   * - global route overflow
     - 0
     - 0
     - not run
     - 0

At global route (k1) the trunk's 21 nets longer than 20 um are guided at 1.06 to
1.22 times their span, all on M6 and M7 but one: the riser of the column at
x = 119 um, which runs up the middle column, has 113 um of its guides on M2 to M5.
The slices sit between -13 and +16 ps of the register mean at SS after the trims
(u_slice4 +15.6 ps, u_slice1 and u_slice6 +13 to +14 ps), since a late slice gets
no trim.

The register tree east of the middle column
-------------------------------------------

The trunk alone leaves the register tree reaching the verdict strip's registers in
the band east of the middle column through a chain of ``repair_clock_nets``
repeaters along it. On k1 those two nets (net7890 and net7891, max_length7892 to
wire7891 to wire7890 to clkbuf_leaf_38) are guided at 4.3 and 3.4 times their span,
as on r4.

In k4 (commit ``24244b6``) each clock buffer east of the middle column that drives a
register or a clock gate becomes a trunk column: it is taken off its net, the
repeaters left idle are removed, and delay buffers beside its tap in the bottom
band bring its registers to the registers' mean at SS. On r4's placement that is
clkbuf_leaf_38 alone:

.. code-block:: text

   slice trunk: clkbuf_leaf_38_core_clk_regs, east of the middle column, at 538.5 ps and
     its loads at 574.9 ps against the registers' mean; taken off its net, target 470.0 ps
   slice trunk: 2 clock buffers left idle were removed
   slice trunk: 7 columns of clock pins fed by 25 buffers from the port
   slice trunk: clkbuf_leaf_38_core_clk_regs at 460.7 ps against 470.0 ps, 6 delay buffers

Its registers had been 41 ps late at the estimate, which is where r4's routed port
skew miss began. At k4's global route the slices sat between -9.7 and +44.1 ps of
the registers' mean at SS (u_slice3 +36.6, u_slice4 +44.1 ps): the register tree
reads about 20 ps faster on routed wires than on the M6 estimate, and a late slice
gets no trim. Routed slews were not measured on these trials; run r6 measures them
(runs/baboon_adf_r6.rst).
