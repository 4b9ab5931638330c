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
   make ... FLOW_VARIANT=cts_trial5 SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt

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
chains are stitched by location, so a hop often goes from a free register to a
gated one, for example:

.. code-block:: text

   u_issue.grant_a[32]/QN -> u_issue.g_hold[0].stored_job[0]/SI
   launch clock 608.0 ps, capture clock 781.9 ps, slack -114.0 ps (SS)

Taken midway between early and late, gated registers arrive between 610 and 735 ps
(SS, 2,775 flops) and free ones between 644 and 715 ps (836 flops). Hold repair on the untrimmed tree found 3,099 endpoints
and stalled at -88.5 ps on the hop above. After 2,709 buffers its TNS had stopped
at -10,960 ps, and the run was stopped by hand. The trimmed tree behaves the same
(3,094 endpoints, 1,914 buffers to reach -10,944 ps), so the slice trim does not
touch this problem. The post-tree hook now repairs setup first and caps hold
buffers at 5% of the instances. The cap ends repair with an error, which the hook
catches:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1914 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Repair after the tree
---------------------

Setup repair on the untrimmed tree reached -44.7 ps (TNS -305 ps, 12 endpoints),
and on the trimmed tree -42.4 ps (TNS -259 ps, 11 endpoints, 592 s). What remains
is ``vrdN_ready`` to ``u_robN.used[*]`` and ``u_maint.drained[*]``, the logic depth
that the placement record already names. The request paths into the slices, which
fail by up to 206 ps once the slices are clocked at their real insertion, were
repaired in both runs. With ideal clocks the placement saw a slice's registers
262 ps after its pin, which hid this.

The run that carries the hooks as they now stand (cts_trial5: trim, setup repair,
hold capped and caught) ends the tree step with WNS -43.0 ps, TNS -318 ps and hold
WNS -88.3 ps after 1,913 hold buffers (``do-cts``, 19 minutes at 5 threads). The
slices stay within -8.7 to +11.9 ps (SS) of the register mean through repair.

Global route
------------

Global route of the trimmed tree before repair (variant grt_tree, ``do-5_1_grt``
with ``SKIP_INCREMENTAL_REPAIR=1``) ended without overflow after extra iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             1595960        158402            9.93%             0 /  0 /  0
   M3             1986712        183250            9.22%             0 /  0 /  0
   M4             1529062        122282            8.00%             0 /  0 /  0
   Total         10716641        607568            5.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 406165 um
   [INFO GRT-0303] Global routing runtime = 00:03:29

The overflow before the extra iterations (276 spots after five of them) lay over
``u_slice2``, where only M6 and M7 are free, and along the slices' pin edge at
y = 206 um, where the request and response buses of neighbouring slices meet.
Usage is low everywhere else, so routing does not limit the top.

The repaired tree of cts_trial5 also routes without overflow (``do-5_1_grt`` with
``SKIP_INCREMENTAL_REPAIR=1``, wirelength 407,548 um, usage 5.67%). A trial hook
(``build/baboon_adf/trial/grt_report.tcl`` as ``POST_GLOBAL_ROUTE_TCL``) timed it with
global route parasitics. Both modes gave the same figures:

.. code-block:: text

   setup  u_issue.hold[16]/D               -245.3 ps (SS)   TNS -14,884 ps, 360 endpoints
   hold   u_ingress0.port_slot[3]/SI       -145.1 ps (SS)   -135.2 ps (FF), 895 endpoints
   slice clocks slow: register mean 718.4 ps
     u_slice2   pin  601.6 ps, pin + longest insertion - register mean +145.2 ps
     u_slice4   pin  556.0 ps, pin + longest insertion - register mean  +99.6 ps

With routed clock wires the eastern slices (2 to 4) arrive 100 to 145 ps late, while
the M5 estimate had them balanced. The trim must therefore be repeated on global
route parasitics, or the clock wires must be estimated closer to the router's
layers. Timing is far from closed, so detailed route was not tried.

Figures
-------

.. list-table:: Timing by run (SS setup, hold at SS and FF, placement parasitics unless noted)
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold endpoints
     - Overflow
     - DRC
   * - base (placement)
     - 3_6, ideal clocks
     - -0.8 ps
     - -0.9 ps
     - none
     - 0
     - not run
     - not run
   * - earlier attempt, placeholder views
     - tree, before repair
     - not kept
     - not kept
     - -1,202 ps
     - 6,313
     - not run
     - not run
   * - cts_trial
     - tree, before repair
     - -259.7 ps
     - -52,573 ps
     - -114.0 ps
     - 3,099
     - not run
     - not run
   * - cts_trial
     - setup repaired, hold stopped
     - -44.7 ps
     - -305 ps
     - -88.5 ps
     - not counted
     - not run
     - not run
   * - cts_trial4 (trim)
     - tree, before repair
     - -205.9 ps
     - -37,022 ps
     - -114.0 ps
     - 3,094
     - not run
     - not run
   * - cts_trial4 (trim)
     - setup repaired, hold capped
     - -42.4 ps
     - -259 ps
     - -88.5 ps
     - failed on RSZ-0060
     - not run
     - not run
   * - grt_tree (trim, no repair)
     - global route
     - not read
     - not read
     - not read
     - not read
     - 0
     - not run
   * - cts_trial5 (trim, hooks as kept)
     - 4_cts
     - -43.0 ps
     - -318 ps
     - -88.3 ps
     - about 2,000 (hold cap reached)
     - 0 (grt5)
     - not run

Open
----

- Skew between gated and free branches is the main open item. The clock gates
  share the macro tree with the slices, and the gated branches spread by 125 ps.
  Either the tree must balance them (an own trunk with ``-clk_nets``, or the gates
  off the macro tree), or the chains must be stitched after the tree so that no
  hop crosses from a free to a gated branch. Hold is not closed in any run here.
- Setup misses of about -42 ps remain on ``vrdN_ready`` to ``u_robN.used[*]`` and
  ``u_maint.drained[*]`` (RTL).
- The request paths into the slices need about 200 ps of repair once the slices are
  clocked at their real insertion. Placement with ideal clocks does not see this, so
  placement figures of these paths are optimistic.
- The trim was done on the M5 estimate and does not hold on routed clock wires
  (eastern slices up to 145 ps late at global route).
- The trim balances at SS only. At FF the slices end -3.7 to +9.8 ps from the mean.
  It uses the view's longest clock tree path, not the mean of the slice's
  registers.
- A hold buffer cap of 5% is a stopgap. The capped run leaves thousands of hold
  endpoints, so its global route timing is not a closing figure.
- Detailed route was not run, so there is no DRC count. Global route ran with
  ``SKIP_INCREMENTAL_REPAIR=1`` (no repair at global route).
- The placeholder tree was not timed again with the routed views. The conclusion
  rests on the delay buffer counts and the view arcs above.
- cts_trial5 ran setup repair with ``TNS_END_PERCENT=20`` to save time.
