Baboon-ADF design review
========================

The plan was checked by working concrete cases through it. R1 to R8 came from the
first round on the plan and S1 to S6 from a second round on the fixes. Every case is
fixed in the specification, except S5, which the ECO revision fixes. Tests are runs
of ``tb/baboon_adf_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the port register, the window write and a registered ready, a freed
       entry refills two cycles after its grant, and the rate at 16 entries falls
       to about 1.5 to 1.6 verdicts per cycle, below the required 1.6.
     - high
     - Window of 18 entries (the model's rate 1.645 with the reorder buffer sized
       by the R2 rule; 16 entries give 1.61), ingress credits with a landing queue
       of two headers per port, and the window write stated once (the cycle after
       accept).
     - ``python3 model/adf_model.py --rate --windows 8 16 18 20 24``,
       ``+test=workload`` (1.633 on the RTL)
   * - R2
     - A header that waits behind a busy slice lets younger verdicts pile up in its
       port's reorder buffer. A depth of window plus lookups in flight loses up to
       4% of the rate.
     - high
     - The depth is the smallest at which the model's rate is within 1% of an
       unlimited buffer: 34 slots at 18 entries.
     - ``python3 model/adf_model.py --rob-depth``, ``+test=workload``
   * - R3
     - On one port, H1 of job J waits for a busy slice and H2 of J is granted. The
       teardown holds H1, and H2's admit leaves after the acknowledge.
     - high
     - Drain phase: completion waits until both ports have transferred every
       header accepted before the recorded points.
     - ``+test=teardown``
   * - R4
     - In the ECO revision a vnet-7 header of J granted after slice 0's last walk
       step but before slice 7's is still in its slice at completion.
     - high
     - The drain of R3 waits for it too. The ECO changes the hold bits' input and
       moves a port's drain point at the header's window write.
     - ``+test=teardown`` on the ECO revision (``make eco-bench``), case 8
   * - R5
     - The serial second grant takes about 28 logic levels at 24 entries (about
       1,100 ps before wires) and does not close at 900 MHz.
     - high
     - Grant B found in parallel with A, registered hold bits, payload captured in
       the grant register and selected in the transport cycle. The loop alone
       synthesized to 15 levels and +259 ps at 24 entries, and the window now has
       18.
     - synthesis of the loop alone, placed top timing (runs/), top timing at sign-off,
       ``+test=grant_seq``
   * - R6
     - A register reset during a teardown of K drops the request, and the master
       asks for a teardown of L. K's done arrives while L's request is high and is
       taken as L's acknowledge, and L is never torn down.
     - high
     - The core suppresses a done whose request fell, takes a new request only
       after seeing the request low, and returns the request's sequence bit. The
       operands hold through the register reset and clear at the first edge after
       it, so a command that the core takes as the reset begins is the one written.
     - ``+test=reset_cycles``, ``+test=reset_take`` at 1.111 ns and 20 ns with the
       assertion of ``tb/adf_crossing_check.sv`` (``make issue-check`` and
       ``make eco-issue-check``, RTL only)
   * - R7
     - A core reset just after the done clears the acknowledge and read data before
       the master reads them, and clears the staged row, so the retried command
       writes zeros.
     - high
     - Staging registers, ``reg_ack`` and ``reg_rdata`` are ``reg_clk`` flops,
       operands cross with the request, and an interrupted command is performed
       again after the clear.
     - ``+test=reset_cycles``, ``+test=resets``
   * - R8
     - The kit's SRAM models OR a write into the stored word, so the clear leaves
       unknown words and the first lookup drives X on the verdict port.
     - medium
     - Project SRAM models with the kit's pin names, in which a write replaces the
       word, used in every simulation.
     - four-state reset simulation, ``+test=maint``
   * - S1
     - DMA stalls while an admit of J waits in the verdict output register. The
       head has retired, so a drain that counts retirement completes while the admit
       is still inside.
     - high
     - The drain counts verdicts transferred at the port.
     - ``+test=teardown``
   * - S2
     - Older headers wait in a landing queue while younger held headers of J fill
       the window. The drain waits for the older headers, which can never enter,
       and deadlocks.
     - high
     - The window refills in global acceptance order.
     - ``+test=teardown``, ``+test=grant_seq``
   * - S3
     - A header of J written into a free window entry during the teardown is
       granted in its first cycle, before its hold bit reflects the job.
     - high
     - The hold bit is loaded at the window write from the incoming header and the
       next teardown state.
     - ``+test=teardown`` case 3 at the decode cycle, which finds that cycle from
       the first lookup that a reserved walk step delays, and the assertion of
       ``tb/adf_issue_check.sv`` on every window write (``make issue-check`` and
       ``make eco-issue-check``, RTL only)
   * - S4
     - After a core reset alone the accepted headers' verdicts are lost, and DMA
       pairs the next verdicts with the old packets.
     - high
     - Specified: a core reset discards accepted headers, and the parsers and DMA
       drop the matching packets before the first header after the reset.
     - ``+test=resets``
   * - S5
     - The ECO exempts vnet-7 headers of J only in the walk, so they are still held
       during the drain.
     - medium
     - ECO revision only: exempt in the drain too, and a vnet-7 header of J after a
       port's recorded point advances the point past itself when it is written into
       the window. Not built in the base revision.
     - ``+test=teardown`` on the ECO revision (``make eco-bench``), cases 9 and 10,
       and case 11, a vnet-7 header of J in a stalled port's landing queue behind a
       window of held headers, which deadlocked a move made at acceptance
   * - S6
     - One port drains first and wraps its reorder buffer positions while the other
       port still drains. New headers of J then compare as before the point and are
       released.
     - high
     - A per-port drained flag holds every header of J on that port until
       completion, and the point is compared on sequence numbers.
     - ``+test=teardown``
