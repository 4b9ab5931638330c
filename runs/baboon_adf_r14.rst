Run r14: the top laid out again from the mended RTL, with the window-write ECO
==============================================================================

Commits ``28eeb8e`` and ``0097e95`` change two top units (the specification, section
RTL freeze), so the top is laid out again, and the ECO patch now moves a drain
point at the window write (the specification, section ECO revision), so the ECO
script is new (``20d13f6``). Run r14 is ``make signoff``'s steps on a clean clone
with an empty build folder: the slice to GDS, its views and its signoff run, the
top to GDS and its timing ECO rounds, then the base's judging beside the ECO
revision's build and judging. The clone was made at ``0097e95``, and the machine
was replaced while the first timing ECO round wrote its final report. A new clone
of ``b467eeb``, whose stage inputs are the same, took the same build folder; every
stamp up to that round held, the round's report, GDS and stamp were run by hand
with the make recipe's commands, and ``make top-eco-vt`` went on from there. The
clone was brought to ``20d13f6`` (then ``098cfb0`` for the sign-off files) before the
ECO revision's build, which changes no base stage input. Figures that involve the
SRAMs rest on the typical-only fakeram Liberty with a 10% derate and are estimates.

Slice
-----

The slice's figures repeat run r12's exactly (setup +113.9 ps, hold +18.8 ps at FF,
4,993 cells after synthesis, 49,641 um of wire), and its signoff run gives SIGNOFF
PASS (28 passed).

Base top
--------

The timing ECO rounds buffered 9 nets over the slew target and added 176 cells in
the first round; the last round moved three port registers of ``u_ingress0`` to
another leaf (49.6 ps and 64.7 ps after the mean arrival before, -1.3 ps after),
swapped four drivers to SLVT and buffered one long net. The threshold-voltage
round swapped two clock buffers to RVT and no cell to SLVT:

.. code-block:: text

   eco_vt: clock net slice_trunk_119_riser_1_net at 62.5 ps at a buffer's input, 1 of its 1 buffer loads swapped to RVT, now 62.1 ps
   eco_vt: clock net net8157 at 88.0 ps at a buffer's input, 1 of its 1 buffer loads swapped to RVT, now 87.6 ps

net8157 runs from ``wire8158`` (BUFx4f, SLVT), a repeater that the clock repair
placed, 45 um to the input of ``clkbuf_leaf_0_core_clk`` (BUFx24). The round's
swap can't bring it under the project's 60 ps at TT at every clock-tree pin, so
``make check-clocks`` fails on this layout (below). Signoff's clocks check judges
register clock pins and passes.

The top's signoff run (3 jobs, beside the ECO revision's build, 17:17 to 18:58):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   OPEN  ir           0 of 2 items passed    (1.9676% VDD, 2.0626% VSS at the slices' single nodes)
   FAIL  rtl          5 of 6 items passed
         fail registers: 46 of 4057 registers' next states differ from the RTL: u_issue.busy[1], u_issue.busy_count[0], ...
   FAIL  record       15 of 17 items passed
         fail synth_cells: 21625, recorded as 22269 (within 445)
         fail wire_length_um: 3.6506e+05, recorded as 3.4918e+05 (within 6.98e+03)
   figures: ... synth_cells=21625 ... wire_length_um=3.6506e+05 power_mw=185.38 ... setup_slack_ns=0.018947 hold_slack_ns=0.009193 ...
   SIGNOFF FAIL baboon_adf (not signed off): 28 passed; failed: rtl, record; open: ir

Setup meets by 18.9 ps at SS (u_issue.g_entry[14].stored_slice[6] to
u_issue.grant_b[30]) and 150.2 ps at TT, hold by 25.0 ps at SS, 16.4 ps at TT
(u_ingress1.port_job[15] to landing_second[48]) and 9.2 ps at FF (reg_wdata[30]
into u_regport.g_staging[7].value[30]); the worst slew is 308.9 ps at _36788_/Y.

The record check compares the main figures with runs/signoff.csv, which r12's
layout wrote; the new RTL synthesizes to 644 cells fewer and the new layout has
4.5% more wire. A run with ``--record`` (its own folder) renews the file.

The rtl check fails on registers of ``u_issue``, whose RTL has not changed since
``be2add5``. It leaves ``u_issue.hold[0..17]`` and ``u_issue.g_hold[*].stored_port``
unmatched, although the netlist and the RTL have them under the same names, and
compares ``u_issue.busy`` and ``busy_count`` across the two sides' different bit
order of ``busy_count`` (the netlist's ``[bit][slice]``, the RTL's
``[slice][bit]``). The same check on placed netlists (``-D stage=3_place``, their
own folders) fails the same 46 registers on this commit's RTL (86 s) and proves
every point on ``be2add5``'s (62 s), whose synthesized names are the same. The
netlist is proved against its synthesis (equiv) and passes the bench at gate level
(gatesim). The item stands in signoff/pending with a 'tool:' reason, and no own
check compares the netlist with the RTL.

A run with ``--record`` in its own folder (``build/signoff/baboon_adf.record``, 3
jobs) wrote runs/signoff.csv from this layout and gave ``SIGNOFF OPEN baboon_adf (not
signed off): 28 passed; open: rtl, ir``, the record not compared.

ECO revision
------------

The ECO script takes the base's own terms of each window write from nets that
yosys proves equal to the patched RTL's expressions over the registers, and
builds the move on top of them (the integration notes, Functional ECO revision).
On r14's layout every term had a proved net, among them the hold terms of the
older and the younger header (``_14335_`` and ``_14256_``), the write strobes
(``_08106_`` and, inverted, ``_08096_``) and the sequence numbers:

.. code-block:: text

   eco_function: older_match proved on net5735(0), _14335_(0), net5734(0), taken from _14335_
   eco_function: younger_match proved on _14256_(0), taken from _14256_
   eco_function: hold bit 0 (45.8 ps) folded into _31978_
   eco_function: drained flag 0 (19.9 ps) folded into _35444_
   eco_function: drained flag 1 (20.4 ps) folded into _36727_
   eco_function: 141 spares used, 130 new cells
   eco_function: repair added 14 cells
   eco_function: slow u_maint.point*/D worst setup slack 41.0 ps, hold slack 82.9 ps
   eco_function: fast u_maint.point*/D worst setup slack 333.5 ps, hold slack 5.7 ps
   eco_function: 148 cells changed before the Vt swaps, at most 200
   eco_function: global route 12 s, detailed route 6316 s, all 6688 s

The detailed route of the 2,556 dropped nets took 105 minutes at 12 threads (8,240,
1,287, 1,014, 55 and 10 violations after its passes, then 0). The slew stage found
no pin over 315 ps. On the final report's extraction the worst setup slack was
-27.6 ps. The timing stage's first pass reached +3.9 ps with six swaps, three of
them clock buffers (clkbuf_2_2_1_core_clk_regs, clkbuf_3_4_0_core_clk_regs and
clkbuf_leaf_21_core_clk), which the ECO must not touch. Commit ``01231c0`` keeps
cells that drive a clock net out of the swaps, and the stage ran again from the
slew stage's layout:

.. code-block:: text

   eco_timing: worst setup slack -27.6 ps, worst hold slack -0.8 ps, 52 swaps at most
   eco_timing: place6373 swapped from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, worst setup slack -27.6 to -15.9 ps
   ...
   eco_timing: 6 cells swapped, worst setup slack 7.5 ps, worst hold slack -0.8 ps
   eco-count: added: 145, removed: 0, resized: 9, moved: 0
   eco-count: 154 cells changed in all, at most 200: PASS
   eco-equiv: the miter output is proved constant 0: every compared point is equivalent

The -0.8 ps of hold is the flow's own timing with the slow and the fast corner in
one session, at ing0_hdr[38] into u_ingress0.port_vnet[2], where the base's final
report reads -0.92 ps; signoff's FF run reads +9.8 ps at the ECO revision's worst
hold path.

The ECO revision's signoff run (8 jobs): setup +7.5 ps at SS
(u_ingress0.landing_count[0] to u_maint.drained[0], a path through the patch) and
+148.6 ps at TT, hold +24.6 / +16.0 / +9.8 ps (u_ingress1.port_job[15] to
landing_second[48]), worst slew 308.1 ps at _36788_/Y, and the frozen check passes
with the three folded gates excepted.

.. code-block:: text

   FAIL  record       16 of 17 items passed
         fail wire_length_um: 3.6941e+05, recorded as 3.5693e+05 (within 7.14e+03)
   SIGNOFF FAIL baboon_adf_eco (not signed off): 28 passed; failed: record; open: rtl, ir

The rtl check fails on 62 registers: the base's 46 and the patch's
``u_maint.point`` and ``u_maint.drained``, whose next states read those
``u_issue`` terms (its pending row). ``signoff run --record --only routing`` (its
own folder) wrote the new wire length to runs/signoff.csv.

Own checks
----------

Both revisions pass check-xreset, check-scan (20 chains), check-vt (SLVT 11.3% and
11.5%), check-util (10.8 um channels) and check-ir (0.675% VDD, 0.822% VSS at the
top's cells; slices at most 0.33%). check-flat meets setup (+18.9 ps and +7.5 ps at
SS) and hold (+9.2 ps and +9.8 ps at FF), and with check-clocks fails on the clock
net above:

.. code-block:: text

   check-clocks: baboon_adf func typ: 6265 tree pins (4161 clock pins), parasitics spef, latency 164.7 .. 519.8 ps, skew 348.5 ps, worst slew 74.9 ps at clkbuf_leaf_0_core_clk/A (BUFx24_ASAP7_75t_R): FAIL
   check-flat: baboon_adf func typ: clock tree slew at 17185 pins (11730 register clock pins), worst 74.9 ps at clkbuf_leaf_0_core_clk/A (BUFx24_ASAP7_75t_R), at a register 50.4 ps (u_ingress0.landing_second[7]$_DFF_P_/CLK), limit 60 ps: FAIL

Not done on this run: release runs (the IR rows would fail them), and a repair of
net8157, which changes the base and so needs the ECO revision made again.
