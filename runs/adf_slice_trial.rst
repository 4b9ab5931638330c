Slice: first placement and a routed trial
=========================================

The slice was taken from RTL to a filled, routed GDS with
``make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/adf_slice/config.mk synth floorplan place cts route finish``
(4 threads), to learn its size, its clock tree and its hold margin before the top
depends on its views. Synthesis gave 4,970 logic cells (959 flops, 8 clock gates)
and 5 SRAMs, far below the estimate of 20,000 cells; nothing was padded. At 53%
starting utilization, with flops counted as scan flops, the core is 56.2 x 168.5 um
and the die 58.3 x 170.6 um.

Clock tree
----------

The stock tree clocked the SRAMs about 50 ps after the registers. Every SRAM input
then needed hold buffers (the fakeram pins need about 50 ps of hold), and repair
stopped at its buffer limit:

.. code-block:: text

   [WARNING RSZ-0060] Max buffer count reached.
   860 hold endpoints, 1,335 buffers inserted

``flow/adf_slice/pre_cts.tcl`` now detaches the five SRAM clock pins before the tree
is built and ``post_cts.tcl`` hangs them on early buffers of their own beside each
macro. The SRAMs are clocked about 95 ps at SS against 200 to 250 ps at the
registers, and hold repair needs 530 to 650 buffers, all on request inputs with a
minimum input delay of 0 and on scan hops.

A long leaf net put four reset-only registers at 87 to 112 ps of clock slew at the
typical corner, against sign-off's 60 ps. ``repair_clock_nets -max_wire_length 40``
in the post-tree hook brought the worst pin to 26 ps in the routed run.

Routing
-------

SRAMs stacked edge to edge left three M4 spacing markers at the lowest ``rd_out`` pin
(48 nm above the macro edge) that the router could not clear. A gap of 1.08 um
between the macros in a column removed them. Buffer names with brackets broke the
SPEF annotation and hid a -47 ps hold path; the hooks no longer make such names.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - TNS
     - Hold WNS
     - Cells
   * - placed, ideal clock
     - +186.5 ps
     - 0
     - +11.4 ps SS, -12.5 ps FF (SRAM ``wd_in``, repaired after the tree)
     - 4,970, utilization 53.3%, SLVT 0%
   * - after the tree
     - +131.3 ps
     - 0
     - +10.1 ps SS, +9.3 ps FF
     - 5,818 (650 hold buffers), SLVT 0.5%
   * - routed, signoff timing and layout groups
     - +180 ps
     - 0
     - +3.7 ps FF
     - 0 DRC markers

The routed trial was judged by
``signoff run signoff/adf_slice.toml --only timing,layout -j 4`` into a scratch
folder: placement, grid, parasitics, slack, clocks (slew 26 ps), electrical, corners,
constrained, exceptions, sdc, routing, macros, power (22.2 mW) and ir (0.136%
against 0.5%) passed. Port skew was 32 ps against 55.5 ps.

Open
----

- Hold inside the slice is +3.7 ps at FF. Timed flat at the top, hold inside a
  block reads 4 to 6 ps worse, so the slice needs more hold margin before the top
  is closed.
- DRC and LVS decks, gate-level simulation and the whole ``signoff run`` were not
  run on the slice. The routed trial is from the RTL of the trial (one clock-gate
  enable has since moved to a named wire with the same function).
- The views carry the slice's own 5% and 10% derates, so the top derates the
  slice's arcs a second time.
