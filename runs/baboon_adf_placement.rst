Top: floorplan and placement
============================

The top was taken through synthesis, floorplan and placement with
``make top-place`` and then ORFS's setup repair after detailed placement
(``make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/baboon_adf/config.mk place_repair_timing``),
6 threads, with the slice placed as a hard macro from its abstract. Timing is at SS
with the 5% derates, 33 ps of setup uncertainty, scan flops and clock gates in,
``scan_en`` held at 0 as in sign-off, ideal clocks and placement parasitics.

Floorplan
---------

``flow/baboon_adf/outline.tcl`` derives the outline from the slice's LEF: with a slot
of 58.3 by 170.6 um and 10.8 um channels, Q is 211.1 um and the die a square of
422.3 um whose northeast quarter is a placement and routing blockage for the receive
packet buffer. The bottom band holds ``u_slice0``, ``u_slice1``, the top region,
``u_slice2`` to ``u_slice4``; the northwest quarter ``u_slice5`` to ``u_slice7``,
mirrored so that their pins face the top region. ``scripts/check_floorplan.py``
passes on the placed top: pins on their edges and none on the notch, slices in their
slots and orientations, four scan chains (1,460, 1,460, 1,460 and 302 flops), each in
one clock domain.

Holding the ingress port registers in a strip along the west edge cost 190 ps:

.. code-block:: text

   strip held:     wns -317 ps
   strip released: wns -130 ps   (same netlist, 3_place)

Cycle 1 (port register, hash, window write and hold bit) then carried about 150 um
of wire, while the 440 ps input budget leaves about 640 ps for the wire from the pin
to the port register. The port registers are therefore placed freely; the register
port's and the verdicts' strips are held.

With ``scan_en`` free in the flow (so that hold repair sees the shift paths), its
fan-out tree to 1,287 scan-enable pins was timed at the functional period and took
repair first (-192 ps). The flow's functional SDC drops the setup check from
``scan_en`` while it is free; sign-off holds it at 0 in ``func`` and times it at
10 ns in ``shift``.

Late paths from the verdict ports
---------------------------------

After the window was cut to 18 entries, the worst paths started at ``vrdN_ready``
(input delay 550 ps, pins on the south edge) and ended in the drain flags and the
reorder buffers' counts. Synthesis had folded each precomputed select back into an
adder whose carry was the transfer strobe:

.. code-block:: text

   Startpoint: vrd0_ready (input port clocked by core_clk)
   Endpoint: u_maint.drained[0]$_SDFF_PN0_
   NAND2 -> OR3 -> OR3 -> OR3 -> OR2 -> XOR2 -> AO32 -> OR4 -> OR3 -> AOI21
                                  -115.77   slack (VIOLATED)

The drain check now compares the point with the count and with its increment and
selects by gates; the reorder buffer counts its slots in a thermometer code, so a
step is a shift. Run 3 then showed the same fold one step earlier, at the drain
point taken from the next acceptance number:

.. code-block:: text

   Startpoint: ing0_valid (input port clocked by core_clk)
   Endpoint: u_maint.drained[0]$_SDFF_PN0_
   AND3 -> NAND2 -> OR3 -> XNOR2 -> NOR2 -> AO21 -> XNOR2 -> AO21 -> AO21 -> AND5 -> OA211
                                  -84.19   slack (VIOLATED)

Each ingress port now keeps its acceptance number and the number's successor in
flops, and the accept strobe selects between them. In run 4 the same endpoint is
6 ps short at detailed placement, 140 ps of which is the wire from the ``ing0_valid``
pin, and setup repair closes it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells after synthesis
     - WNS, 3_place
     - TNS, 3_place
     - WNS after repair
     - Hold (SS / FF)
   * - W = 24
     - window 24, ROB 42
     - 26,877
     - -167.8 ps
     - -865 ps
     - -1.1 ps
     - +9.9 / +0.9 ps
   * - run 1
     - window 18, ROB 34 (commit ``e229e6f``)
     - 22,227
     - -115.8 ps
     - -1,170 ps
     - -2.9 ps
     - 0 violations
   * - run 2
     - drain select as gates (commit ``2935244``)
     - 21,708
     - -87.3 ps
     - -527 ps
     - -0.8 ps
     - 0 violations
   * - run 3
     - thermometer ROB count (commit ``a260c54``)
     - 22,226
     - -84.2 ps
     - -112 ps
     - 0.0 ps
     - 0 violations
   * - run 4
     - acceptance number and successor in flops (commit ``35acdb9``)
     - 22,355
     - -6.2 ps
     - -6.2 ps
     - 0.0 ps
     - 0 violations

Utilization of the core is 47% counting the slices (design area 83,469 um2 in run
4); the top's own cells fill about 9% of the rows, nearly all in the top region.
The SLVT share is 12.7% of the top's cells (``make check-vt``).

Open
----

- The clock tree, routing and sign-off of the top are not done; a first tree
  attempt with stand-in fast and typical slice views showed 6,313 hold endpoints.
- The figures rest on the slice's views, whose SRAM timing is the typical-only
  model with a 10% derate, so they are estimates.
