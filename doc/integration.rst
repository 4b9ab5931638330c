Baboon-ADF integration notes
============================

Baboon-ADF is placed in the chip as one hard block, the top ``baboon_adf`` with its
eight slices inside it. The block is an L beside the receive packet buffer, with the
ingress ports toward the receive parsers, the verdict ports toward receive DMA and
the register port toward the register master. It is fed from supply bumps over its
own area and runs on two clocks, ``core_clk`` and ``reg_clk``. You build it, judge
it and write its hand-off views with the Makefile of this repository.

Outline and pins
----------------

The outline is an L that covers three quarters of a square of side 2Q, with
Q = 211.14 um. The die is the bounding square of 422.28 um on a side (178,320 um2),
within the specification's limit of 178,400 um2 on the die area. Q follows from the
slice, which is 58.32 by 170.64 um at the starting utilization of 53%. From the
west edge to the notch lie 9.18 um of edge margin and strip, two slot pitches of
69.12 um (a slice and a 10.8 um channel), a third slice and half a channel, which
gives 211.14 um on the 0.54 um grid.

The northeast quarter, Q by Q (44,580 um2), belongs to the receive packet buffer,
which abuts the notch's two inner edges. The top leaves that quarter free. It has no
rows there, places no cells, routes no signals on any layer, puts no pins on its
edges, and its power grid stops at the notch.

.. list-table:: Pin edges (positions from the die's lower left corner, for the present slice size)
   :header-rows: 1
   :widths: 22 20 8 38 12

   * - Edge
     - Span
     - Layer
     - Pins
     - Count
   * - west, southwest quarter
     - y = 1.08 to 103.41 um
     - M4
     - ``ing0_valid``, ``ing0_ready``, ``ing0_hdr[63:0]``
     - 66
   * - west, southwest quarter
     - y = 103.41 to 205.74 um
     - M4
     - ``ing1_valid``, ``ing1_ready``, ``ing1_hdr[63:0]``
     - 66
   * - south, below the top region
     - x = 147.42 to 205.74 um
     - M5
     - ``vrd0_*``, ``vrd1_*``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - 79
   * - north, northwest quarter
     - x = 1.08 to 205.74 um
     - M5
     - ``reg_*``, ``reg_clk`` and ``reg_rst_n`` among them
     - 77
   * - every other edge, the notch's inner edges among them
     -
     -
     - none
     - 0

The top's LEF gives the exact pin positions. The top routes signals on M2 to M7.
Each slice obstructs M1 to M5, so over the slices the top routes signals on M6 and
M7 only. M8 and M9 carry the supply mesh and no signals.

The top's LEF, as ``make handoff`` writes it, has the bounding square as its size
and obstructs the L on every layer, so the notch is free for the receive packet
buffer. The technology LEF has no overlap layer, so the L is given only by the
obstructions.

Supply bumps and pads
---------------------

The top's supply pins are its M9 straps, and the package feeds them through bumps
over the block. Signoff's static IR drop check assumes the bump arrays and pads
below, so the package must provide them.

.. list-table:: Bump arrays (centres from the die's lower left corner, i and j from 0)
   :header-rows: 1
   :widths: 12 40 20 28

   * - Rail
     - Bump centres
     - Pitch
     - Bumps on the L
   * - VDD
     - x = 25 + 50 i um, y = 25 + 50 j um
     - 50 um in x and y
     - 48
   * - VSS
     - x = 50 + 50 i um, y = 50 + 50 j um
     - 50 um in x and y
     - 48

Each rail has its own 50 um grid in both directions, so away from the die's edges
no point of the mesh is farther than about 35 um from a bump of each rail. The VSS
array is offset from the VDD array by 25 um in each direction. Every bump inside the
arrays then has four bumps of the other rail around it, 35.4 um away, and the supply
current returns close to where it enters. Bump positions over the notch stay empty.

Each bump lands on a 20 um square pad. A micro-bump of that size at the 35.4 um
spacing of opposite rails leaves about 15 um between neighbouring bumps, the usual
proportion for a micro-bump at that pitch. Because the pads are square, their edges
are 5 um apart in x and in y (7.1 um corner to corner). Each pad must join every
M9 strap of its own rail that runs wholly under it, three or four straps at the
pitch below, and no strap of the other rail.

.. list-table:: Top power mesh
   :header-rows: 1
   :widths: 16 22 20 42

   * - Layer
     - Width
     - Pitch
     - Extent
   * - M9, vertical
     - 1.8 um, 0.4 um apart
     - 5.4 um per VDD and VSS pair
     - the whole L, stopping at the notch, and the top's supply pins
   * - M8, horizontal
     - 1.8 um, 0.4 um apart
     - 5.4 um per pair
     - the whole L, stopping at the notch
   * - M5, vertical
     - 0.12 um, 0.072 um apart
     - 5.4 um per pair
     - over the top's own rows
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the top's rows

The M8 and M9 straps take two thirds of each layer. Via stacks connect M8 to M9, M8
to the top's M5 straps, and M8 to each slice's M5 supply pins.

The static IR drop limit is 2% per rail (14 mV of the 0.7 V supply). Because the
drops of the two levels add, it is shared as 0.25% inside each slice and 1.75% at
the top, from the bumps down to the slices' M5 supply pins and the top's own cells.
The slice measured 0.144% in run r2.

Signoff's IR check feeds the mesh where the pads touch it, with one feed point per
strap width along each M9 strap of the pad's rail under the pad. These feed points
are generated from the top's floorplan by ``scripts/bump_sources.tcl`` into
``signoff/baboon_adf.bumps.toml``, which ``make bumps`` writes. Bumps over the notch
or over no strap of their rail are left out. ``make signoff`` generates the file
again from the current floorplan and fails when the committed file differs from
it. Run ``make bumps`` and commit the result whenever the outline or the mesh
changes.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 18 14 28

   * - Clock
     - Enters
     - ``func``
     - ``shift``
     - Drives
   * - ``core_clk``
     - south edge, below the top region
     - 1.111 ns (900 MHz)
     - 10 ns (100 MHz)
     - the top's core logic, and the clock pin of every slice through the slices' own trunk
   * - ``reg_clk``
     - north edge, northwest quarter
     - 5 ns (200 MHz)
     - 10 ns (100 MHz)
     - the register port along the north edge

The two clocks are asynchronous to each other, and the block needs no phase relation
between them. Both are constrained with an uncertainty of 33 ps for setup and 8 ps
for hold, and with 5% on-chip variation.

.. list-table:: Resets (both active low)
   :header-rows: 1
   :widths: 14 12 44 30

   * - Reset
     - Enters
     - Synchronized by
     - Minimum assertion
   * - ``core_rst_n``
     - south edge
     - two flops (``adf_sync``) on ``core_clk``, then one more register that drives
       every core flop of the top and the slices
     - 8 ``core_clk`` cycles
   * - ``reg_rst_n``
     - north edge
     - two flops (``adf_sync``) on ``reg_clk``
     - 4 ``reg_clk`` cycles

Both clocks must run while either reset is held, because every flop has a
synchronous reset or none. The kit's scan flops have no asynchronous reset. You can
assert and release either reset at any time, with no relation to either clock. The
core reset acts three ``core_clk`` edges after ``core_rst_n`` falls and ends three
edges after it rises. The constraints bound the wire from each reset pin to its
synchronizer to one core period and give it no hold check. What each reset does to
the ports is in the interface description, sections Core reset alone and Register
reset alone.

Port budgets
------------

A budget is the part of the cycle that the logic outside the block may use. An
input may arrive up to its budget after the clock edge, and the logic that takes an
output may use up to its budget before the next edge. Every budget is measured from
the mean arrival of its clock at the block's registers, not from the clock pin, so
the block's clock insertion is not part of it. The budgets hold when the chip's clock
tree brings the clock to the flops outside at about the same time as to the block's
registers. Every minimum delay is 0.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 14 24 22 12 12 16

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget
     - Output load
   * - ingress (the parsers abut)
     - ``ingN_valid``, ``ingN_hdr``
     - ``ingN_ready``
     - ``core_clk``
     - 440 ps
     - 3 fF
   * - verdict (DMA sits farther away)
     - ``vrdN_ready``
     - ``vrdN_valid``, ``vrdN_data``
     - ``core_clk``
     - 550 ps
     - 8 fF
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.25 ns
     - 8 fF
   * - scan, bits 0 to 18
     - ``scan_en``, ``scan_in[18:0]``
     - ``scan_out[18:0]``
     - ``core_clk``
     - 444 ps (40%)
     - 8 fF
   * - scan, bit 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - ``reg_clk``
     - 2 ns (40%)
     - 8 fF

The constraints drive every input with BUFx2_ASAP7_75t_R. In scan shift every
port has 40% of the 10 ns period, 4 ns, on its own clock. The resets have no budget
and are bounded as given under Clocks and resets.

Scan
----

Every flop of both levels is a scan flop, and every clock gate is opened in shift by
``scan_en`` through the test enable of the kit's ICG. In shift, hold ``scan_en`` at
1 and run both clocks at 10 ns. In functional operation hold ``scan_en`` at 0, which
the functional constraints assume. Shift does not depend on the resets.

.. list-table:: Chains
   :header-rows: 1
   :widths: 14 30 14 42

   * - Chains
     - Ports
     - Clock
     - Flops
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - the two chains of each slice, slice k on bits 2k+1 and 2k
   * - 16 to 18
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - the top's core flops
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - the top's register port flops

Each chain stays in one clock domain and ends on no synchronizer's first stage. At
the top, each chain's first and last flops see the clock within 25 ps of the
registers' mean arrival at SS in the tree step, since scan_in and scan_out make
them port registers. The
kit's scan flops have only an inverted output, so a chain can invert its data. The
flow writes the order of each level's chains to ``scan_chains.txt`` beside the
level's databases. That file is not among the hand-off views, and the netlist gives
each chain's order and polarity.

``make check-scan`` checks shift on each level's latest database. It writes the
netlist, traces every chain through buffers and inverters (chains 0 to 15 through
the slice's own netlist), and compares the chains with the flow's chain list. It
then simulates shift with ``scan_en`` at 1, both clocks at 10 ns and every other
input at 0, the resets included. A random pattern is shifted through every chain,
and each ``scan_out`` bit is compared with the bit that entered its chain one chain
length earlier. Any mismatch, or a chain that differs from the list, fails the
check.

Slice abstract
--------------

The top reads each slice as a hard macro through its abstract, a LEF and a Liberty
view per corner, which ``make slice-views`` writes into ``build/adf_slice/views``.
The views come from the routed slice with ``SLICE_VIEW_SOURCE=6_final``, as
``make signoff`` and ``make handoff`` build them, and from the placed slice by
default, for early work on the top.

.. list-table:: Slice LEF
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Contents
   * - outline
     - 58.32 by 170.64 um, class BLOCK
   * - signal pins
     - 119, all on M5 along the north edge: requests, then clock, reset and scan,
       then responses, west to east
   * - supply pins
     - VDD and VSS as the slice's M5 straps, 0.12 um wide at 2.976 um per pair
   * - obstructions
     - M1 to M5 over the whole core area

The top places slices 0 to 4 as drawn and mirrors slices 5 to 7 about the horizontal
axis, so that every slice's pins face the boundary between the two bands.

.. list-table:: Slice Liberty views
   :header-rows: 1
   :widths: 40 60

   * - File
     - Corner
   * - ``adf_slice_slow.lib``
     - SS, 0.63 V, 100 C
   * - ``adf_slice_typ.lib``
     - TT, 0.70 V, 25 C
   * - ``adf_slice_fast.lib``
     - FF, 0.77 V, 0 C

Each view holds the setup and hold of every input against the rise of ``core_clk``,
the clock-to-output of every output, the pin capacitances, and the clock insertion
of ``core_clk`` as its shortest and longest clock tree paths. Each corner's view is
written in a session of its own, with that corner's libraries alone, because with
several corners loaded every view got the slow clock-to-output. The session reads
the slice's functional SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` would otherwise count the driving cell into every arc. Views
from the routed slice use its extracted parasitics, and views from the placed slice
use estimates. The slice's port budgets are given in the specification, section
Slice port budgets.

The slice's registers are clocked after the insertion of the slice's own tree, which
the view gives as its clock tree paths. The top balances against the longest of them
at the slow corner. Until its tree exists, the top gives each slice clock pin an
ideal latency of minus that insertion, so that placement times the request and
response paths against the slice's registers. The slice clock pins are not on the
top's register tree: a trunk of buffers along the bottom band and up the channels
between the lower slices drives them from the clock port, with a buffer a few um
from each column of pins. After the trunk is built, a buffer is put in front of every slice clock pin whose arrival
plus the insertion is more than 10 ps ahead of the mean arrival at the top's
registers, one round at a time, until none is. The slices' registers then see
``core_clk`` at about the same time as the top's.

Revisions and rebuilds
----------------------

Base revision
~~~~~~~~~~~~~

``make signoff`` rebuilds and judges both revisions from a clean checkout. It
must run in the default build folder, because the signoff configurations read
``build/``. It runs these steps, side by side where one reads nothing that
another writes (scripts/make_signoff.sh):

1. the slice from RTL to a routed, filled GDS,
2. the slice's views from the routed slice,
3. the top from RTL to GDS, reading those views, its two timing ECO rounds
   (``top-eco``, then ``top-eco-final``) and its threshold-voltage round
   (``top-eco-vt``, whose layout is judged); beside it, a whole ``signoff run``
   of the slice,
4. two branches side by side. The base branch compares the committed bump feed
   points with the floorplan's, runs a whole ``signoff run`` of the top, whose
   levels check reads the slice's run, the project's own checks with the top
   required (reset X-state, Vt share, utilization, scan shift, clock slew, flat
   timing and IR), once the ECO revision's route has ended, since that route
   peaks at about 25 GB, and the hand-off views. The ECO branch builds the ECO
   revision's top (``make top-eco-rev``), then its cell count against the base
   (``make eco-count``), its equivalence with the patched RTL
   (``make eco-rev-equiv``), the check that the ECO configuration's frozen
   exceptions name the base gates that the ECO script replaced
   (``make eco-frozen-check``), a whole ``signoff run`` of
   ``signoff/baboon_adf_eco.toml``, the own checks on it (``make checks-eco-rev``)
   and its hand-off views (``make handoff-eco-rev``).

The replaced gates' names come from the base's synthesis, so each new layout of
the base needs its own ``except`` list under ``[frozen]``. When the list is
stale, ``make eco-frozen-check`` prints the list that the layout needs and the
ECO revision's signoff run is not started. You then set the list, commit it and
run ``make signoff`` again, which keeps every stage whose inputs are unchanged.

The top's synthesis (``flow/baboon_adf/synth.tcl``) runs ORFS's script with
``memory_collect`` and ``memory_map`` after its hierarchy step. The issue window's
``busy_count`` is the top's only memory, and left to the coarse passes its eight
words were merged into one, whose flops were named by bit before slice, against
the RTL's slice before bit. signoff's rtl check then paired them with the wrong
RTL registers.

Each step writes its output to a log in ``build/signoff/logs/``. A failing build
step stops its branch. The judging steps run even after one of them fails, and
make then fails at the end and names them. When the ECO revision's layout fails,
none of its later steps run. A verdict of SIGNOFF OPEN exits 0, so you read each
level's verdict on the last line of its log, which the script also prints at the
end. In run r2 the base's pass took about 2 h 40 min on a machine of 15 cores, with
8 threads for the flows and for signoff. The top's flow and its timing ECO now run
at 12 threads, the slice's signoff run beside them at 3 jobs, the top's at 4 and
the ECO revision's at 8.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` collects the views of both levels after a signoff run of each, and
``make handoff-eco-rev`` those of the ECO revision's top in
``build/handoff/baboon_adf_eco``, with its own SPEF and synthesized netlist. The
slice's views serve both revisions. ``make handoff-all`` writes both. It
first writes the slice's views again from the routed slice where they are stale and
brings the top up to date to GDS. Each level's folder is cleared and filled anew.

.. list-table:: Files in build/handoff/LEVEL/ (LEVEL is adf_slice or baboon_adf)
   :header-rows: 1
   :widths: 38 62

   * - File
     - Source
   * - ``LEVEL.gds``
     - the flow's ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract written from ``6_final``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - written from ``6_final``, one session per corner, from the functional SDC
       without its driving cells (the top's with the slice's views of the same
       corner)
   * - ``LEVEL.v``
     - the flow's final netlist ``6_final.v``
   * - ``LEVEL_synth.v``
     - the synthesized netlist ``1_2_yosys.v``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the level's last whole signoff run, ``build/signoff/LEVEL/parasitics/``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/``

Besides these, the target rewrites the slice's views and their SDCs in
``build/adf_slice/views`` when they are stale, and the logs of the top's view
sessions (``handoff_slow`` and the like) go to the top's log folder. The SPEF are
taken from the last signoff run, so run signoff after the last rebuild of a level.
The target fails when a level has no SPEF. The netlists instantiate
``fakeram_256x64`` and ``fakeram_256x128``. Simulate them with the models in
``sim/``, because the kit's models OR a written word into the stored one.

Timing ECO stages
~~~~~~~~~~~~~~~~~

``make top-eco`` repairs the routed base top for timing without rebuilding it. It
copies the base results of the top to the flow variant ``eco`` and reads the SS and
FF parasitics that signoff extracts from the routed base. It first buffers, at its
driver, every net over the slew limit on those parasitics, then repairs slew with a
20% margin, setup with 25 ps of margin, and hold with 15 ps of margin while keeping
25 ps of setup slack, using the flow's cells only. Nets that repair changes are
timed on placement estimates. It legalizes with every unchanged cell held, drops
the wires of every net but the clock nets (a clock net whose own pins changed
loses its wires too), and routes the layout again, as the base's route does.
Routes of only the changed nets and their neighbours', which earlier versions
made, kept the other wires and stopped at a pin of a kept signal net that the
router found without an access point (DRT-1231), on runs r2, r6, r17 and r18. A
route of every net, the clock nets too, ended clean on r19, but four register
clock pins then read up to 86.2 ps of slew at TT in signoff, against 60. The
route runs in an OpenROAD session of its own (``flow/baboon_adf/eco_route.tcl``),
from the database that the round writes before routing
(``6_0_eco_unrouted.odb``), with its log in ``logs/6_0_eco_route_N.log``, copied
into the round's log. If it stops at a pin without an access point, a second
session routes the layout with the clock nets' wires dropped too. A route in
the session of a stopped one would carry the stopped route's violations, which
it never checks again. The stage fails when the second route stops too, or when
the route leaves any violation; otherwise it writes the variant's final report
and GDS.

``make top-eco-final`` is the last round, in the flow variant ``eco_final``, on the
parasitics that signoff extracts from the ``eco`` layout. It changes only what
those parasitics show as a miss, so that the route draws again only the nets whose
pins changed:

- A port register whose clock arrives more than 45 ps after the port registers'
  mean at SS (the limit is 55.5 ps) is moved to the nearest leaf net of the same
  clock source within 25 um whose buffer arrives near the mean. After the moves,
  a clock buffer left without a load is removed with its output net, and so is
  each buffer above it that is then left without a load.
- A driver whose output is over 315 ps of slew at SS is swapped to the SLVT flavor
  of its cell, which has the same layout, so that no wire changes.
- A net with an input pin still over 315 ps gets a buffer halfway between its
  driver and those pins.
- Setup and hold are repaired only where they miss.

When no wire was dropped, the layout is not routed again. Otherwise the dropped
nets are routed in a session of their own. If that route stops at a pin without
an access point (DRT-1231), the round drops the wires of every signal net and a
second session routes them, and after a second stop a third session routes the
clock nets too. The stage fails when the third route stops too, or when the
route leaves any violation.
On run r7 the round swapped two drivers of u_slice4's inputs and drew no wire
(runs/baboon_adf_r7.rst).

``make top-eco-vt`` is the threshold-voltage round, in the flow variant
``eco_vt``, on the parasitics that signoff extracts from the ``eco_final``
layout. First, a clock net that no port drives and whose slew at a clock
buffer's input is over 57 ps at the slow or the fast corner has its LVT and SLVT
clock-buffer loads swapped to RVT, whose input capacitance is the least (BUFx24
at TT: RVT 2.35 fF, LVT 2.45 fF, SLVT 2.54 fF). The project's clock check judges
every tree pin at 60 ps at every corner, and the ECO revision, which keeps the
tree, adds wires beside it. Then it takes
the path with the least setup slack under 5 ps, swaps the logic
cell with the largest delay on it to its SLVT flavor, times again, and goes on
until no path is under 5 ps, or no cell is left to swap on the worst one, or 100
swaps are made. Clock-tree cells, registers, the slices and the spares are not
swapped. A swap that does not raise its path's slack, or that lowers the hold
slack through the cell to under 5 ps, is undone. The flavors of a cell have the
same layout, so no wire changes, nothing is routed again, and signoff extracts
the same wires that the round timed. Its result is the top's final layout:
signoff, the checks, the hand-off and the ECO revision take it. On run r10 the
last round's route left -1.0 ps at ``u_maint.operand[16]``; this round swapped
one buffer (``wire7772``) and read +5.07 ps on the same extraction, and the ECO
revision's layout read 60.1 ps at TT on net7886, which feeds nine leaf buffers,
against 59.9 ps at the base (runs/baboon_adf_r10.rst). On run r11 the clock-load
swap set those nine leaves to RVT, and the base read 58.2 ps and the ECO revision
58.4 ps there (runs/baboon_adf_r11.rst).

Functional ECO revision
~~~~~~~~~~~~~~~~~~~~~~~

The functional ECO's change is kept as patches in ``eco/``, which make applies to a
copy, so the base revision rebuilds unchanged. Its make targets are ``eco-source``,
``eco-traces`` and ``eco-bench`` for the function, and ``top-eco-rev``,
``eco-count``, ``eco-rev-equiv``, ``checks-eco-rev`` and ``handoff-eco-rev`` for the
layout. ``top-eco-rev`` synthesizes the patched RTL into the flow variant
``eco_rev`` and runs ``flow/baboon_adf/eco_function.tcl`` on a copy of the timing
ECO's threshold-voltage round (``eco_vt``), taking gates from the spare cells beside ``adf_issue`` (200)
and ``adf_maint`` (80). Its sign-off configuration is
``signoff/baboon_adf_eco.toml``, whose ``[frozen]`` table compares the result with
the base's final database.

The script takes the base's own terms of each window write from its netlist: for
the older and the younger header, whether it is written, its port, its sequence
number and its hold term (the job compare with the drained flag or the
after-point compare of its port). Each comes from a net that yosys proves equal
to the ECO revision's RTL expression over the registers wherever the move uses it;
the candidates are the nets that most window entries' enables, hold bits or
stored fields read, and a term with no proved net stops the script. The move
itself is built on top: an early term per header and port, a NOR3 with the vnet
test and an AND2 with the late hold term, the sequence number plus one, and two
multiplexers per point bit before the point registers. The script folds a
patch term into the gate before a changed register where it can (an AOI21
becomes an AOI211, for instance), and ``[frozen]`` lists those gates by name.
Each register input of the patch is taken from the net of its buffer tree that
lies within reach of the patch, nearest the root, with 150 ps of setup slack or
more where one has; a tapped register net with under 100 ps gets a buffer at its
driver. Around every changed cell the script drops the wires within 2 um for the
router, but a net with under 50 ps of setup slack that no changed cell touches
keeps its wire. After the global route, a register tap whose slew reads over
280 ps gets a buffer at its register, worst first, while four cells of the limit
are left. The detailed route runs in sessions of their own, at most three;
where one stops at a pin without an access point, that cell's nets but its clock
are dropped too for the next. The route's
session writes the layout and then its extraction, on which the script times it
and lists the drivers of nets with a cell pin over 315 ps, which
``flow/baboon_adf/eco_swaps.tcl`` then swaps to their SLVT flavor without
touching a wire. A stage of its own, ``flow/baboon_adf/eco_slew.tcl``
(``make top-eco-rev-slew``, which ``make top-eco-rev`` runs), times that layout
on the final report's extraction and gives each net still with a cell pin over
315 ps a buffer at its driver that takes the patch's loads; a driver swapped to
SLVT goes back to its base master, and the buffered nets, with those of the
cells within 2 um of a buffer, are routed again in route sessions of their own.
Both stages fail when their route leaves any violation. A net that the slew stage can't buffer so
fails the stage if it is over the specification's 320 ps. A last stage,
``flow/baboon_adf/eco_timing.tcl`` (``make top-eco-rev-timing``), swaps cells of
the worst setup paths to SLVT until the worst setup slack reaches 3 ps, keeping
the worst hold slack, as long as the cells changed against the base stay within
200, and fails if any cell pin's slew is then over 320 ps. It leaves out every cell
that drives a clock net, since the ECO keeps the clock tree. On run r14 the
revision changed 154 cells (145 added, 9 resized) and was proved equivalent to the
patched RTL (runs/baboon_adf_r14.rst).

Estimates
---------

The SRAMs are the kit's fakeram macros, whose Liberty view is typical only. The
slice reads that one view at every corner, and its constraints derate the SRAMs'
delays by 10% in place of the 5% on-chip variation of the standard cells. The
figures that rest on this model are therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - SRAM timing at SS and FF
     - the typical arcs with a 10% derate, on the paths inside each slice
   * - power
     - the SRAMs' power from the typical view at every corner
   * - static IR drop
     - the SRAMs' power taken as 1.5 mW per 256x64 and 2.5 mW per 256x128 macro
