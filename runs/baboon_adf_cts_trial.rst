Top: clock tree and routing trial
=================================

The placed top (``3_6_place_repair_timing.odb`` of the base variant, 37,214
instances, WNS -0.8 ps at SS with ideal clocks and no hold miss) was taken through
the clock tree, timing repair and global routing in trial variants of
``build/baboon_adf``. Each run read a frozen copy of the slice views written from the
routed slice (``build/baboon_adf/slice_views_trial``), so the commands were:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/baboon_adf/config.mk \
     FLOW_VARIANT=cts_trialN SLICE_VIEWS=$PWD/build/baboon_adf/slice_views_trial \
     NUM_CORES=6 do-cts
   make ... FLOW_VARIANT=cts_trial4 SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt

with ``3_place.odb`` of each variant copied from the base run's
``3_6_place_repair_timing.odb``. Timing is setup at SS with 5% derates and 33 ps of
uncertainty, hold at SS and FF, placement parasitics unless stated. Figures rest on
the slice views, whose SRAMs are modelled at the typical corner only, so they are
estimates.

The slices' clock insertion
---------------------------

The tree builder reads a slice's insertion from the ``max_clock_tree_path`` arc of
its slow view and balances the register tree against it. The routed views give
262 ps (SS rise) and 169 ps (FF rise); the minimum arc (75 ps SS) belongs to the
SRAMs' own early branch inside the slice.

The earlier tree, which ended with 6,313 hold endpoints and -1,202 ps at
``u_dispatch.rsp_corrected[3]``, was built from placeholder views. Their slow view
had been written from a slice without a clock tree and gave an insertion of 929 ps,
so the builder padded the register tree with 482 delay buffers, while the
placeholder fast view gave a clock-to-output of about 30 ps. With the routed views
the same step inserts 63 delay buffers:

.. code-block:: text

   old views   [INFO CTS-0036]  inserted 482 delay buffers
   new views   [INFO CTS-0036]  inserted 63 delay buffers

The hold failure was therefore caused by the views, not by the tree settings. The
old tree was not saved, so its arrivals could not be timed again with the new views.

Tree as built
-------------

``flow/baboon_adf/pre_cts.tcl`` estimates clock wires as M5 (``set_wire_rc -clock``).
The tree builder puts the eight slices and the 96 core clock gates on one macro tree
(``Clock net "core_clk" for macros has 104 sinks``, depth 3) and the 893 free
registers on a second one (depth 6 to 7). The core clock then reaches the top's
registers at a mean of 683 ps (SS) and 440 ps (FF).

``report_slice_clocks`` (``flow/baboon_adf/clock_report.tcl``) prints, for each slice,
the pin arrival plus the view's insertion, against the registers' mean arrival. The
builder left every slice early, by up to 78 ps at SS:

.. code-block:: text

   slice clocks slow: register mean 683.0 ps, slice insertion 74.9 .. 262.0 ps
     u_slice0   pin  343.1 ps, pin + longest insertion - register mean  -77.9 ps
     u_slice7   pin  353.8 ps, pin + longest insertion - register mean  -67.2 ps
     u_slice5   pin  417.4 ps, pin + longest insertion - register mean   -3.6 ps

``flow/baboon_adf/slice_clocks.tcl`` now trims each slice after the tree. It adds a
BUFx4f in front of every slice clock pin that is more than 10 ps early at SS, one
round at a time, until none is (``TOP_SLICE_TRIM = 1``). Five rounds put the slices
within -8.7 to +11.9 ps at SS and -3.7 to +9.8 ps at FF.

``-balance_levels`` was also tried and changes nothing
(``[WARNING CTS-0132] -balance_levels is obsolete``). A separate branch from the clock
port to the slices, tried on a saved tree, reached the slice pins at 270 to 340 ps
(SS) because of the 200 um from the port to the slice row, so it could not be made
earlier than the builder's own tree and was not kept.

.. list-table:: Tree before repair (run cts_trial, then cts_trial4 with the trim)
   :header-rows: 1

   * - Group
     - Untrimmed
     - Trimmed
   * - setup WNS, all (SS)
     - -259.7 ps (``u_slice0/req_data[59]``)
     - -205.9 ps (``u_slice4/req_data[52]``)
   * - setup TNS / endpoints
     - -52,573 ps / 635
     - -37,022 ps / 560
   * - response hold into ``u_dispatch`` (SS / FF)
     - -104.5 / -80.3 ps
     - -44.9 / -55.4 ps
   * - request hold at the slice pins (FF)
     - +78.2 ps
     - +66.8 ps
   * - response setup to ``scan_out`` (SS)
     - +126.9 ps
     - +89.9 ps
   * - hold WNS, all (SS / FF)
     - -114.0 / -85.2 ps
     - -114.0 / -85.2 ps

Skew between gated and free branches
------------------------------------

The worst hold paths are scan hops between flops of neighbouring branches. The
chain is stitched by location, so a hop often goes from a free register to a gated
one, for example:

.. code-block:: text

   u_issue.grant_a[32]/QN -> u_issue.g_hold[0].stored_job[0]/SI
   launch clock 608.0 ps, capture clock 781.9 ps, slack -114.0 ps (SS)

Gated registers arrive between 610 and 735 ps (SS, 2,775 flops), free ones between
644 and 715 ps (836 flops). Hold repair on the untrimmed tree found 3,099 endpoints
and stalled at -88.5 ps on the hop above: after 2,709 buffers its TNS stopped at
-10,960 ps and the run was stopped. The post-tree hook therefore repairs setup
first and caps hold buffers at 5% of the instances.

Repair after the tree
---------------------

Setup repair on the untrimmed tree reached -44.7 ps (TNS -305 ps, 12 endpoints).
What remains is ``vrdN_ready`` to ``u_robN.used[*]``, the logic depth that the
placement record already names. The request paths into the slices were repaired.

RESULTS_AFTER_REPAIR

Global route
------------

RESULTS_GRT

Figures
-------

FIGURES_TABLE

Open
----

OPEN_ITEMS
