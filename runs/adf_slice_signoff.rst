Slice: routed layout and sign-off run
=====================================

The slice was rebuilt from the committed RTL with ``make clean-slice`` and
``make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/adf_slice/config.mk finish`` (4 threads),
so that the databases carry the clock-gate enable that now sits on a named wire.
Synthesis gave 4,935 cells (4,598 logic cells, 959 flops) and 5 SRAMs. The routed
slice holds 7,168 placed cells, 993 um2 of cell area and 55.5% utilization on the
unchanged 58.32 x 170.64 um die. The views for the top (``adf_slice.lef`` and
``adf_slice_{slow,fast,typ}.lib``) were then written from ``6_final`` and its SPEF,
one corner a session, into ``build/adf_slice/views/``, with the make line of
``write_views.tcl`` and ``VIEW_SOURCE=6_final``. At the smallest load the clock-to-output
of ``rsp_valid`` is 320 ps at SS, 239 ps at TT and 193 ps at FF.

The whole sign-off was run with

.. code-block:: text

   signoff run signoff/adf_slice.toml -j 4 --out build/adf_slice/signoff_full

and took about five minutes. Every check passed except ``record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 28 s
   PASS  clocks       10 of 10 items passed, 89 s
   PASS  drc          3 of 3 items passed, 307 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for adf_slice: run once with --record, and commit it
   SIGNOFF FAIL adf_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Only a run with ``--record`` writes that row, and its file is committed with the
layout, so the check stands in ``signoff/pending`` for now. The same run into ``build/adf_slice/signoff_open`` then ends with

.. code-block:: text

   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN adf_slice (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Results
-------

The trial is the routed layout of the earlier RTL, judged by the timing and layout
groups alone (``--only timing,layout``). Slack is the worst of both modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Trial
     - This run
     - Limit
   * - setup (SS)
     - +180 ps
     - +150 ps
     - 0
   * - hold, any path (SS / TT / FF)
     - +18.9 / +16.5 / +3.7 ps
     - +11.3 / +13.7 / +13.5 ps
     - 0
   * - hold, register to register or SRAM (FF)
     - +4.5 ps
     - +19.2 ps
     - 0
   * - clock-pin slew (TT)
     - 26 ps
     - 26.6 ps
     - 60 ps
   * - port skew (SS)
     - 32 ps
     - 30.8 ps
     - 55.5 ps
   * - IR drop, VDD / VSS
     - 0.136%
     - 0.136% / 0.121%
     - 0.5%
   * - power (TT, workload ``test=ops``)
     - 22.2 mW
     - 22.2 mW
     - none
   * - DRC
     - not run
     - pass, 0 markers judged
     - 0
   * - LVS
     - not run
     - pass, 0 opens of 7,578 nets, 0 shorts
     - 0
   * - equivalence with the synthesized netlist
     - not run
     - pass, 959 of 959 registers
     - all
   * - hold buffers inserted
     - 772
     - 2,000
     -

The bench, gate simulation, coverage (100% of lines and branches), mutants (90% of
all, 100% of control), equivalence with the RTL, structure, crossings, macros,
routing, electrical, sdc and exceptions passed as well. DRC ran the flow's deck on
36 of the die's 108 windows, and 13,671 markers of rules that stock blocks also
break were not judged. The SRAMs are black boxes with typical-only views, so their
paths, power and IR drop are estimates.

Hold margin
-----------

The trial repaired hold to 10 ps on estimated parasitics, and its extracted
layout kept only 3.7 ps at FF. Flat timing at the top reads a block's internal hold
4 to 6 ps worse again, so ``HOLD_SLACK_MARGIN`` in ``flow/adf_slice/config.mk`` was
raised from 10 to 25 ps. Repair after the clock tree then left 25.1 ps at SS and
24.8 ps at FF, and repair after global routing 25.1 ps. Internal hold at FF is now
+19.2 ps, and setup lost 30 ps to a hold buffer on the reset input. Note that the
flow's final report reads the SPEF once for both corners and gives +14.2 ps,
against sign-off's +11.3 ps.

The worst hold path is now ``scan_in[0]`` into the first flop of chain 0
(``decode_word[122]`` SI), at +11.3 ps at SS. Its port buffer drives a 15 fF net to
that flop, and the global-route estimate made this net about 11 ps slower than the
extraction does. A session on each database with only the slow libraries gave:

.. code-block:: text

   5_1_grt, global-route estimate   scan_in[0] -> decode_word[122]/SI   +24.0 ps
   6_final, extracted SPEF          scan_in[0] -> decode_word[122]/SI   +11.9 ps

Record and result
-----------------

``signoff run signoff/adf_slice.toml -j 4 --record`` wrote the figures of this
layout to ``runs/signoff.csv``, which is committed, and the pending row was removed.
The next whole run, into a fresh folder, gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 328 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=4935 die_area_um2=9951.7 core_area_um2=9461.8 cell_area_um2=993.28 wire_length_um=48883 power_mw=22.215 period_ns=1.111 setup_slack_ns=0.14969 hold_slack_ns=0.011269
   SIGNOFF PASS adf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice is signed off at its own level (commit ``f83f8cb`` for the flow and the
record). The top's ``levels`` check needs this run to stand on the same GDS and RTL
when the top is signed off.

Open
----

- The ``scan_in[0]`` path keeps 11.3 ps. Because it is a port path, the top judges
  it with its own wiring to the slice, and a hold buffer beside the first flop of
  the chain would restore the margin if needed.
- Three mutants survive (``read_access`` and ``decode_valid`` stuck at 1, and the
  reset of ``row_write``), within the check's bar.
- The equivalence checks compare functional mode only (``scan_en`` at 0), and 280
  of 3,343 points of the comparison with the RTL rest on random cycles.
  The chains are not flushed by any test here.
- After this run the placement hooks of both levels gained a ``global_connect``, so
  that the placed database has no buffer off the supply nets (signoff's grid check
  on the slice's ``3_place.odb`` found 744 such pins before, none after; CI now runs
  that check). The change connects pins only and moves no cell; the whole sign-off
  run has not been repeated on a layout built with it.
