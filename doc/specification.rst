Baboon-ADF specification
========================

Baboon-ADF is the secure-domain admission filter behind the two 400G receive pipes
of an 800G NIC. For every packet header that a receive parser delivers, it decides
whether the packet's job may reach its target endpoint, and it returns that verdict
to receive DMA in the order in which the port delivered the headers. DMA pairs each
verdict with its packet by position, so the filter never reads the packet tag.

The block is built in ASAP7 at 900 MHz and has two levels. The lookup slice
``adf_slice`` is hardened once and placed eight times (``u_slice0`` to
``u_slice7``). The top ``baboon_adf`` holds the rest of the logic flat: two ingress
ports, the issue window, the dispatch to the slices, two reorder buffers, the
maintenance unit and the register port.

This document is the specification of both levels. The ports, registers and the
outcome of every request that meets another on one address or resource are given
in the interface description. Where a rule below states a cycle, the reference
model (``model/adf_model.py``) implements it, and the RTL must match the model
cycle for cycle at the ingress and verdict ports. The model takes register commands
on the core side of the crossing, so its timing of a command relative to the
register port is not cycle exact.

Function
--------

A header is hashed on its job ID and virtual network to one slice and one set. The
slice reads the four ways of that set from its domain table and, in the same
access, the bitmap row of the header's target endpoint. Each way is checked and
corrected by its SEC-DED code. A way hits when it is valid and its job ID and
virtual network equal the header's. The verdict is then chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Condition (after correction of every way)
     - admit
     - reason
     - domain, generation
   * - any way has an uncorrectable error
     - 0
     - 3 UNCORRECTABLE
     - 0, 0
   * - no way hits
     - 0
     - 1 NO_ENTRY
     - 0, 0
   * - a way hits and bit [domain] of the bitmap row is 0
     - 0
     - 2 NOT_PERMITTED
     - those of the hit way
   * - a way hits and bit [domain] of the bitmap row is 1
     - 1
     - 0 ADMITTED
     - those of the hit way

When several ways hit, the lowest way wins. A lookup writes back every way that had
a corrected single-bit error, so correctable errors are scrubbed in line. Every
slice holds 256 sets of four ways and 256 bitmap rows of 128 bits, one bit per
domain of the slice.

Formats
-------

.. list-table:: Header (``ing0_hdr``, ``ing1_hdr``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:40]
     - job ID
   * - [39:36]
     - virtual network
   * - [35:28]
     - target endpoint (bitmap row)
   * - [27:0]
     - packet tag, not read

.. list-table:: Table entry (one way, 64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63]
     - overall parity
   * - [62:57]
     - check bits c[5:0]
   * - [56]
     - valid
   * - [55:32]
     - job ID
   * - [31:28]
     - virtual network
   * - [27:21]
     - domain index
   * - [20:15]
     - generation
   * - [14:0]
     - zero when written by an entry write

.. list-table:: Verdict (``vrd0_data``, ``vrd1_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15]
     - admit
   * - [14:13]
     - reason: 0 ADMITTED, 1 NO_ENTRY, 2 NOT_PERMITTED, 3 UNCORRECTABLE
   * - [12:6]
     - domain index of the hit way, else 0
   * - [5:0]
     - generation of the hit way, else 0

On an empty table every verdict is 16'h2000 (NO_ENTRY).

SEC-DED code
~~~~~~~~~~~~

The table word is a (64,57) extended Hamming code. The data bits d[56:0] are
entry[56:0], including bits [14:0], which are covered like the others. Codeword
positions 1 to 63 are numbered, and the 57 positions that are not powers of two hold
d[0] to d[56] in increasing order (d[0] at position 3, d[1] at 5, d[2] at 6, d[3]
at 7, d[4] at 9). Check bit c[k], for k = 0 to 5, is the XOR of the data bits whose
position has bit k set. The word is stored as entry[62:57] = c[5:0] and entry[63] =
the XOR of d[56:0] and c[5:0], so the XOR of all 64 bits of a good word is 0. The
all-zero word is a valid codeword and reads as an invalid entry. For example,
d[0] = 1 alone is stored as 64'h8600_0000_0000_0001.

To decode, the syndrome s[5:0] is the stored check bits XOR the check bits
recomputed from the stored data bits, and e is the XOR of all 64 stored bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Result
   * - s = 0, e = 0
     - clean
   * - e = 1, s = 0
     - single error in bit 63, data correct
   * - e = 1, s a power of two
     - single error in that check bit, data correct
   * - e = 1, other s
     - single error in the data bit at position s, corrected
   * - s != 0, e = 0
     - double error, uncorrectable

A corrected word is written back re-encoded from the corrected data. An
uncorrectable word is never written back.

Hash
~~~~

The key is {job[23:0], vnet[3:0]} (28 bits). The hash folds it to 11 bits::

   h[10:0] = key[10:0] ^ key[21:11] ^ {5'b0, key[27:22]}
   slice   = h[2:0]
   set     = h[10:3]

For example, job 24'h123456 on virtual network 7 gives h = 11'h10B, so slice 3 and
set 33. The function is ``adf_hash`` in the RTL package.

Operation
---------

Every header passes the same stages. Without a conflict the verdict leaves the port
ten cycles after the header was accepted. A cycle number c below means the clock
period that ends at rising edge c+1, and a register written in cycle c shows its
new value from cycle c+1.

.. list-table:: Cycle budget without conflict
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - accept at the ingress port (``ingN_valid`` and ``ingN_ready``)
   * - 1
     - port register, hash, window write
   * - 2
     - issue loop, grant register written
   * - 3
     - dispatch mux and transport, slice request register written
   * - 4
     - SRAM read (address from the request register)
   * - 5
     - SEC-DED decode, decode register written
   * - 6
     - match, response register and write-back register written
   * - 7
     - SRAM write-back, transport to the top, dispatch response register written
   * - 8
     - reorder buffer write
   * - 9
     - verdict output register written
   * - 10
     - ``vrdN_valid`` is 1 with the verdict

Latency is the cycle in which ``vrdN_valid`` first shows a verdict minus the cycle in
which its header was accepted. It is 10 without conflict, against the required
bound of 12 cycles. The two spare cycles are kept for transport that placement may
need.

Ingress
~~~~~~~

Each port has a port register, a landing queue of two headers and a ready flop. A
header accepted in cycle c sits in the port register in cycle c+1 and is hashed
there. In that cycle it is written into the window or, when it cannot enter, moved
to the back of the port's landing queue. The port also gives the header its reorder
buffer slot (the allocation index, then +1 modulo D) and its acceptance sequence
number at accept, and both travel with it.

The window takes at most two headers per cycle and at most as many as it has free
entries at the start of the cycle. An entry granted in cycle c is free from cycle
c+1. The candidates are both ports' landing queue entries, oldest first, and then
both port registers. They are taken in global acceptance order: the earlier accept
first, and port 0 before port 1 within a cycle. So a header enters the window only
after every older header of both ports has entered.

``ingN_ready`` is a flop. For every cycle after the clear that follows a core
reset::

   ready(c+1) = clear_done
              & (lq_count(c+1) + pr_valid(c+1) <= 1)
              & (rob_used(c+1) <= D - 1)

Here lq_count and pr_valid are the landing queue count and port register occupancy
after the moves and the accept of cycle c, and rob_used counts the port's slots
allocated up to and including cycle c and not yet transferred. The first term makes
sure that a header in the port register always finds a landing slot and that the
next accepted header finds the port register free. The second makes sure that a
header accepted in a ready cycle always has a reorder buffer slot. The two ports
become ready in the same cycle after the clear.

Issue loop
~~~~~~~~~~

The window holds W = 18 headers. Each entry holds valid, hold, port, slot, sequence
number, job ID, virtual network, endpoint, slice and set, and an age matrix records
which entries are older. The loop runs in one cycle with no pipelined pick, because
a pipelined pick would grant a slice that has just become busy.

1. An entry is eligible when it is valid, its hold bit is 0, and its slice is
   neither busy (busy count not 0) nor reserved.
2. Grant A is the oldest eligible entry. Grant B is the eligible entry that has an
   older eligible entry and whose older eligible entries all share one slice that
   differs from its own. Both are found in parallel. B is therefore the oldest
   eligible entry of a slice other than A's.
3. Granted entries are invalid from the next cycle. The busy count of a granted
   slice is set to 3 and counts down once per cycle, so the slice is busy in the
   three cycles after the grant and can be granted again four cycles after it.
4. A slice that has a pending maintenance operation, a busy count of 0 and no lookup
   grant in the cycle takes the operation. Taking sets the busy count to 3 exactly
   as a grant does.
5. A header written into the window in cycle c is eligible from cycle c+1. It is
   younger than every valid entry, and of two headers written in one cycle the
   earlier accepted is older.

The grant register captures the payload of grants A and B (51 bits each) in the
grant cycle, together with a taken bit per slice, so the dispatch stage never reads
a window entry that the window write of the next cycle may reuse.

.. list-table:: Grant order in one cycle (example, slice busy counts all 0)
   :header-rows: 1
   :widths: 40 30 30

   * - Eligible entries, oldest first (slice)
     - Grant A
     - Grant B
   * - e0 (2), e1 (2), e2 (5), e3 (6)
     - e0
     - e2
   * - e0 (4), e1 (7), e2 (4)
     - e0
     - e1
   * - e0 (1), e1 (1), e2 (1)
     - e0
     - none
   * - e0 (3), slice 3 pending maintenance
     - e0
     - none, and slice 3 does not take its operation

Maintenance operations
~~~~~~~~~~~~~~~~~~~~~~

``adf_maint`` presents at most one pending operation per slice. When slice s takes
its operation in cycle c, the operation's fields stay unchanged in cycle c+1 for the
dispatch stage, the slice has no pending operation in cycle c+1, and the next
operation of that slice can be pending from cycle c+2.

Each pending operation has a wait counter. It is 0 in the first cycle in which the
operation is pending and counts every cycle in which the operation is pending and
not taken. When the counter is 16 or more in a cycle in which the operation is not
taken, the slice is reserved from the next cycle until the operation is taken, and
a reserved slice gets no lookup grant. So a maintenance operation cannot be starved
by a stream of lookups to its slice for more than about 20 cycles.

Slice operation slot
~~~~~~~~~~~~~~~~~~~~

Every slice operation takes one slot of four cycles: read, decode, match and
write-back. Because the slot is fixed, the schedule of the single-port SRAMs does
not depend on the data, and the next operation of the same slice reads in the cycle
after the previous one's write. Eight slices give a peak of two operations per
cycle, the same as the ingress rate. The slice does not check the spacing of its
requests, and the top guarantees it.

.. list-table:: Slice operations (``req_op``)
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Effect
   * - 0
     - LOOKUP
     - reads the set and the endpoint's row, returns the verdict, writes back
       corrected ways
   * - 1
     - WALK
     - reads the set, writes back every valid way of the job as invalid (valid = 0,
       other data bits kept, check bits recomputed) and every corrected way
   * - 2
     - WRITE_ENTRY
     - writes the encoded entry to way ``req_way`` of set ``req_set``
   * - 3
     - WRITE_RAW
     - writes the 64-bit word as given, for error injection
   * - 4
     - ROW_LOW
     - loads row bits [63:0] into the row staging register, no SRAM access
   * - 5
     - ROW_HIGH
     - writes bitmap row ``req_set`` with {``req_data``, staging}
   * - 6
     - CLEAR
     - writes 0 to the four ways of set ``req_set`` and to bitmap row ``req_set``
   * - 7
     - reserved
     - no effect, returns a maintenance response

Every operation returns one response. The slice's response register is written four
cycles after the grant or take (cycle 6 of the budget), and the dispatch response
register in the top one cycle later. The response of a lookup or walk carries a corrected flag (a way had
a single-bit error) and an uncorrectable flag (a way had a double-bit error).

Hold bits
~~~~~~~~~

Each window entry has a registered hold bit. Its value in cycle c+1 is computed in
cycle c from the entry's stored fields and the teardown state of cycle c+1. For an
entry written in cycle c it is computed from the incoming header. So in every cycle
the hold bit equals f(entry, teardown state of that cycle), and an entry written
during a teardown is never eligible before its hold bit reflects its job.

An entry is held when a teardown is active, its job is the teardown job, and one of
these holds:

* the phase is WALK,
* the phase is DRAIN and its port's drained flag is set,
* the phase is DRAIN and it was accepted at or after its port's recorded point.

Reorder buffer
~~~~~~~~~~~~~~

Each port has a reorder buffer of D = 34 slots (RTL parameter ``ROB_DEPTH``). The
depth is set with the reference model (section Reference model and results). A slot is allocated at
accept, in order. A response lands in the dispatch response register and is
written into its slot in the next cycle, and each port can take two writes per
cycle. The head retires into the verdict output register when its verdict is in
the buffer and the output register is empty or is being taken in the same cycle.
The output register holds its verdict until DMA takes it.

A header counts as transferred when its verdict leaves the port (``vrdN_valid`` and
``vrdN_ready`` in one cycle). Its slot is free for allocation again from then on,
so rob_used counts the output register too. A full reorder buffer stops only its
own port.

Teardown
~~~~~~~~

A teardown is a register command with a job ID. It runs in two phases and
completes only when no packet of that job that was issued before completion is
still inside the filter.

1. Walk. The command is decoded in cycle c, and the phase is WALK from cycle c+1.
   Every slice gets WALK operations for sets 0 to 255 in order, as fast as its slot
   allows. Every header of the job is held.
2. Drain. The walk ends in the cycle e in which the last WALK response of all
   slices is seen in the dispatch response registers, and the phase is DRAIN from
   cycle e+1. Each port's recorded point is the sequence number that the port
   would give to a header accepted in cycle e+1, so every header accepted in cycle
   e or earlier is before the point. Held headers before the point are released
   and miss, because the walk has removed their entries. Headers of the job at or
   after the point stay held.

The drained flag of port N is a register. It is 1 from the cycle after the one in
which port N's transfer count, including that cycle's transfer, reaches the recorded
point, so from the first cycle after every header before the point has left the
port. If the count has already reached the point in cycle e, the flag is 1 from the
first drain cycle. The flag stays set until completion, and while it is set every header of the job on that
port is held. The teardown completes in the cycle in which both drained flags are
set. The phase is IDLE from the next cycle, the command is done, and the remaining
held headers are released.

The rules exist for these cases.

* The drain counts verdicts transferred at the port, not reorder buffer
  retirement. An admit of the job that waits in the output register under DMA
  back-pressure is therefore still counted as inside.
* The window refills in global acceptance order, so a header before the point can
  never wait in a landing queue behind younger held headers that fill the window.
  Without that rule the drain could deadlock.
* The hold bit is loaded from the incoming header at the window write, so a header
  of the job that arrives during the teardown is held from its first cycle in the
  window.
* Before-the-point is decided on acceptance sequence numbers (per port, at least 7
  bits, compared modulo their range), not on slot indices, which wrap.
* Once a port has drained it holds every header of the job. A port that drains
  early can otherwise wrap its reorder buffer and sequence numbers while the other
  port still drains, and release headers of the job that must be held.

Completion needs DMA to take the verdicts before the points. Nothing before a point
is held during the drain, so the drain always ends. In the ECO revision the drain
also waits for the verdict of every vnet-7 header of J that arrives during it, so
such headers arriving on a port less than a latency apart delay the acknowledge for
as long as they keep coming.

Clear after reset and table commands
------------------------------------

After a core reset ``adf_maint`` issues a CLEAR for every set of every slice (256
per slice). ``clear_done`` rises when all 2,048 CLEAR responses have returned. Until
then both ingress ports are not ready and register commands wait, while status reads
are answered. Both ports become ready 1,032 ``core_clk`` cycles after the cycle in
which ``core_rst_n`` rises, or one cycle later when the reset synchronizer loses a
sample to metastability.

Register commands run one at a time. An entry write (or raw entry write) is one
WRITE_ENTRY (or WRITE_RAW) to the addressed slice and is done when its response
returns. A row write is a ROW_LOW followed by a ROW_HIGH to the addressed slice and
is done when the ROW_HIGH response returns. A teardown is done at its completion.
Every command is idempotent, so a command that a core reset interrupts can be
performed again.

The corrected and uncorrectable counters are 16-bit saturating counters. Each adds
the number of lookup and walk responses with its flag set in a cycle, summed over
the slices. Only a core reset clears them.

Register map and commands
-------------------------

Software writes the operands of a command into staging registers and then writes
the command register. The bit fields of every register are in the interface
description.

* To write a table entry, write ENTRY_LO and ENTRY_HI with the entry's data bits
  (the check bits are computed by the slice), then COMMAND with op 1, the slice,
  way and set. Use ``adf_hash`` to find the slice and set of a job and virtual
  network.
* To inject an error, write the full 64-bit word, check bits included, to ENTRY_LO
  and ENTRY_HI and use op 2.
* To write a bitmap row, write ROW0 to ROW3, then COMMAND with op 3, the slice and
  the endpoint.
* To tear down a job, write JOB, then COMMAND with op 4.

The write of COMMAND is acknowledged when the command is done, so a completed
teardown acknowledge means that every packet of the job issued before it has left
the filter.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The staging registers, ``reg_ack`` and ``reg_rdata`` are ``reg_clk`` flops in
``adf_regport``, so they are written without a crossing and hold through a core
reset. A write of COMMAND and a read of STATUS, CORRECTED or UNCORRECTABLE are core
accesses. For those, ``adf_regport`` sets the request flop xreq and holds the
operands (op, slice, way, set, entry word, row, job and read select) in ``reg_clk``
flops while xreq is high.

The core synchronizes xreq with a two-flop ``adf_sync``. It takes the operands in a
cycle in which it sees xreq high, is idle, and is armed. It is armed when it has
seen xreq low since its last command, and a core reset sets it armed. It then
performs the command and raises xdone (with xrdata for a read) if it still sees
xreq high when the command completes. If it saw xreq low during the command, the
done is suppressed. xdone falls when the core sees xreq low. The xrdata flops have
no reset, so a done that the register side sees during a core reset still carries
the data it was raised with.

The register side synchronizes xdone with a two-flop ``adf_sync``. When it sees
xdone high while xreq is high, it captures xrdata into ``reg_rdata``, raises
``reg_ack`` and drops xreq. It raises a new xreq only when it sees xdone low.

xreq rises at the ``reg_clk`` edge after the one that takes ``reg_req``, or, while the
register side still sees the previous access's xdone high (possible with a slowed
``core_clk``), at the edge after the one at which it sees xdone low. The core
takes the access in the second or third ``core_clk`` cycle after xreq rises and
decodes a command in the next cycle, unless the clear or a running command delays
it. xdone rises at the end of the cycle in which the command completes, and
``reg_ack`` rises at the third or fourth ``reg_clk`` edge after xdone rises.

A register reset drops xreq at its first edge, but the operands, xread, xread_select
and xsequence hold through the reset and clear at the first ``reg_clk`` edge after it,
which takes no access. The core can still take a request up to three ``core_clk``
cycles after xreq falls, and the reset's minimum length (Resets) puts that take
before the clear. A command taken there is performed as written, without a done.

A sequence bit travels with the operands and toggles with every new request, and the
core returns the bit of the request it completed together with xdone. The register
side acknowledges only a done that carries its own request's bit. A status read that
a core reset interrupts is taken again at once after the reset, because reads do not
wait for the clear. At the specified clocks the core sees xreq fall and lowers xdone
within three ``core_clk`` cycles, well before the register side checks for done low,
so the wait for done low alone keeps a late done from acknowledging the next access.
The bit is margin for a core clock slower than about 300 MHz, such as a slowed core
clock during bring-up, and no test at the specified clocks can show its effect.

Resets
------

Both resets are active low and are synchronized in their own domain by
``adf_sync``. Every flop has a synchronous reset or none.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it does alone
     - Minimum assertion
   * - ``core_rst_n``
     - Every accepted header without a transferred verdict is discarded (window,
       landing queues, port registers, reorder buffers). ``vrdN_valid`` and
       ``ingN_ready`` are 0. The error counters clear. After the reset the clear
       runs, and the ports become ready when it has finished. The ``reg_clk``
       domain is not affected, and a command that the reset interrupted is
       performed again after the clear.
     - 8 ``core_clk`` cycles
   * - ``reg_rst_n``
     - ``reg_ack`` and xreq are 0, and requests are ignored. The staging registers
       clear at the first ``reg_clk`` edge after the reset. The core finishes a
       running command without a done and takes no new one until it has seen xreq
       low.
     - 4 ``reg_clk`` cycles, and at least 2 ``reg_clk`` cycles plus 4 ``core_clk``
       cycles

The core reset reaches every core flop, in the top and in the slices, through the
two synchronizer flops and one more register, so it acts three edges after
``core_rst_n`` falls and ends three edges after it rises. Eight cycles cover those
edges and one sample lost to metastability, and still hold every core flop in reset
for at least four edges. Valid bits and counters clear at the first of them. By the
last, the core's synchronizer of the register request, which has no reset, holds
the present request level, so the core leaves reset with a true view of the
register port.

The register reset reaches the ``reg_clk`` flops after its two synchronizer flops,
which can lose one sample of its start, so the time from xreq falling to the
operands clearing is at least the reset's length less two ``reg_clk`` cycles. The core's
two-flop synchronizer of xreq sees the request fall within three ``core_clk``
cycles, and one more covers the bound of the operand paths, so the reset must also
last 2 ``reg_clk`` cycles plus 4 ``core_clk`` cycles. At the specified clocks that
is 14.4 ns, and the 4 ``reg_clk`` cycles (20 ns) govern. A running command then ends
without a done, the core is armed again before the next request, and the register
side's own xdone synchronizer, which has no reset, is refilled with the core's
present value.

After a core reset the receive parsers and DMA must drop every packet whose header
was accepted and whose verdict was not transferred before the reset, before they
deliver the first header after it. Otherwise DMA would pair the next verdicts with
the wrong packets.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``core_clk``
     - ``reg_clk``
     - Notes
   * - func
     - 1.111 ns (900 MHz)
     - 5 ns (200 MHz)
     - the clocks are asynchronous to each other. A slower ``core_clk``, such as
       during bring-up, is supported, with the register reset's minimum in
       ``core_clk`` cycles (Resets)
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

The register port's only paths between the clocks are the two synchronized
handshake signals and the operand and read data bundles, which are stable while
their handshake signal is seen.

Clock gates are ``adf_clock_gate`` instances around the kit's ICG with the test
enable on ``scan_en``. Register banks that load on an enable (window payloads,
reorder buffer slots, landing queues, slice payload registers, staging registers)
are gated, and flops behind a gate have no reset.

Scan chains stay in one clock domain and no chain ends on a synchronizer's first
stage.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Chains
     - Ports
   * - each slice
     - 2 (``core_clk``)
     - slice k: ``scan_in[2k+1:2k]``, ``scan_out[2k+1:2k]``
   * - top, ``core_clk``
     - 3
     - ``scan_in[18:16]``, ``scan_out[18:16]``
   * - top, ``reg_clk``
     - 1
     - ``scan_in[19]``, ``scan_out[19]``

Floorplan and clocking
----------------------

The outline is an L covering three quarters of a square of side 2Q. The northeast
quarter belongs to the receive packet buffer. The L is divided into nine tall
slots of equal size.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band
     - Slots, west to east
   * - northwest quarter
     - ``u_slice5``, ``u_slice6``, ``u_slice7``
   * - bottom band (southwest and southeast quarters)
     - ``u_slice0``, ``u_slice1``, top region, ``u_slice2``, ``u_slice3``, ``u_slice4``

The top region sits at the inner corner of the L, which is the slices' centre of
mass, so the grant and response transport to every slice fits in one cycle. A
narrow top strip along the west edge holds the ingress port registers and one along
the north edge holds ``adf_regport`` and its synchronizers. The verdict output
registers, the clock entry and the test pins are on the south edge below the top
region. Channels between slices are at most 12 um wide and hold the top's
repeaters. Ingress pins are on the west edge of the southwest quarter, verdict pins
on the south edge, the register port on the north edge, and the notch's inner edges
carry no pins.

A slice places its five SRAMs in two columns with their pins facing the logic
between them. One column holds the 256x128 bitmap and one 256x64 way, the other the
three remaining ways, so both columns are 126 um tall. The macros' pins are on one
long edge, so the column on the east side is mirrored.

Slices route signals on M2 to M5 and have their supply pins on M5. The top routes
signals on M2 to M7, over the slices, and its power mesh is on M8 and M9, with M5
straps over its own rows and via stacks down to the slices' M5 supply pins. The
static IR drop limit of 2% per rail is shared, because the drops of the two levels
add: 0.25% inside a slice and 1.75% at the top, with 1.5 mW per 256x64 and 2.5 mW
per 256x128 macro. The slice's share was cut from 0.5% once its routed layout
measured 0.144% (run r2).

``core_clk`` enters on the south edge below the top region. The top's clock tree
drives the top region and the ingress strip, a trunk of its own drives the clock
pin of every slice, and the slices are balanced against each slice's own insertion
delay. ``reg_clk`` drives only the north strip.

The top's clock is built as follows (``flow/baboon_adf``):

- Until the tree exists, each slice's clock pin is given an ideal latency of minus
  the slice view's longest insertion (about 236 ps at SS), so that placement times
  the request and response paths against the slice's registers and not its pin.
- The slice clock pins are taken off ``core_clk`` before the tree, so that the tree
  builder drives the top's registers and clock gates only (``slice_trunk.tcl``).
  All eight pins lie on the 10.8 um band between the two slice rows, which the
  slice buses fill. On run r4 the tree reached them along that band: its clock
  nets found no free M6 track there and were routed 2.4 to 3.8 times their span
  over the slices, and two slice pins and five repeaters ended over 60 ps of slew
  at TT.
- After the tree, the slices' trunk starts at a buffer beside the clock port and
  runs along the bottom band, with a buffer every 110 um. Each column of slice
  pins (a lower and an upper slice share one x position in the west) gets a tap
  buffer on the trunk, a riser up the nearest channel between the lower slices
  with a repeater at most every 110 um, and a buffer beside its pins that drives
  them over a few um. Every trunk net drives only buffers, so global routing holds
  it to the clock layers; only the last few um to a pin use the signal layers.
- The register tree's leaf buffers east of the middle column, where the top has
  no rows besides the band and the channels, are fed from the trunk as columns of
  their own: the repeaters that reached them along the band are removed, and
  delay buffers beside their tap, in the bottom band, bring their registers to
  the registers' mean arrival at SS. On r4's placement this took the verdict
  strip's leaf buffer, whose chain had failed the clock slew check and put a
  register 149 ps late on run r4.
- Clock nets are routed on M6 and M7 and estimated as M6 before routing. Over the
  slices only these layers are free. The global route derates M6 and M7 by 10%,
  the other layers by the platform's 25%, because with 25% the middle of the die
  overflowed on M6 while the two layers were under 4% used over the die.
- After the trunk, a buffer is put in front of each slice clock pin that arrives
  more than 10 ps early against the registers' mean, until none does. A slice
  that arrives late stays as it is; in a trial of the tree step on run r4's
  placement the farthest, u_slice4, arrived 19 ps late at SS.
- The top's scan chains are stitched again after the tree. Flops are grouped by
  the net at their clock pin, the groups are ordered by clock arrival in bins of
  40 ps, latest first, and by location within a bin. A chain hop into a later bin
  never occurs, so scan hops between branches need no hold repair.
- A chain's first and last flops are port registers (scan_in and scan_out), so
  each chain end more than 25 ps from the registers' mean arrival at SS is
  replaced by a flop of the same chain within 10 ps of it. The hops into and out
  of the moved flop are repaired for hold.
- After global routing, every clock net's worst load slew is read at SS on the
  global route's parasitics (``clock_slew.tcl``). The limit is 60 ps at every
  pin of the tree, at every corner. A net over 40 ps, or over 35 ps where it has
  one load more than 50 um away, has its buffer driver sized up step by step to
  BUFx24. If it is still over and the wire rather than the driver gives the slew,
  a BUFx24 is put halfway to its worst pin and takes the loads nearer to it than
  to the driver, once per net. Setup and hold are then repaired again. The placement estimate misses these nets: clock wires held to
  M6 and M7 detour round the crowded middle of the die (about 150 um for a 45 um
  span on run r14, 87.6 ps at SS), and the trunk's taps and risers run 95 to
  117 um to one load, which read up to 20 ps more after detailed routing than on
  the global route.

Derived sizes and margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes follow from the SRAM macros and the starting utilization of 53%. The
cell areas are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - fakeram_256x64 (four per slice)
     - 16.72 x 42 um = 702 um2
   * - fakeram_256x128 (one per slice)
     - 16.72 x 84 um = 1,404 um2
   * - SRAM area per slice
     - 4,213 um2
   * - slice cells, about 20,000 (estimate)
     - 2,000 to 3,000 um2
   * - slice area at 53%
     - (4,213 + 2,000 to 3,000) / 0.53 = 11,700 to 13,600 um2
   * - slot, with Q = 220 um and 12 um channels
     - (Q/3 - 12) x (Q - 12) = 61 x 208 um = 12,700 um2
   * - outline
     - 3 Q^2 = 145,200 um2, a square of 440 um with its northeast quarter removed
   * - SRAM columns per slice
     - 2 x 16.72 um wide, 126 um tall, leaving about 27 um of logic between them

A slot of 61 by 208 um holds the slice at 53% with the middle of the cell estimate,
and Q = 220 um is the smallest round value that fits three slots and three channels
across a quarter. The top region is one slot, which holds the top's 15,000 cells
(estimate) with room for the issue window's registers.

The issue loop must close in one cycle at the slow corner (SS, 0.63 V, 100 C). The
budget below is an estimate that the synthesis of the loop alone at 24 entries
checks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - -33
   * - flop clock-to-output and setup (estimate)
     - -130
   * - about 17 logic levels at 24 entries (estimate)
     - -720
   * - 5% derate on the logic path
     - -36
   * - left for wires inside the top region
     - 192

The 17 levels are the eligibility term (busy and reserved bits selected by the
entry's slice), grants A and B in parallel over the age matrix, and the valid and
busy count update. The loop has no job compare, because the hold bits are
registered, and no header mux, because the grant register captures the payloads.
The serial form, with B found after A, took about 28 levels at 24 entries and does
not fit.

The grant transport of up to about 350 um and the SRAM read (218 ps clock to output
plus a 10% derate on the typical-only view, about 790 ps through the decoders) each
have one cycle. The SRAM figures rest on the typical-only SRAM model and are
estimates.

Measured size
~~~~~~~~~~~~~

The first syntheses in the flow (Yosys, WC corner, LVT first with RVT and SLVT
allowed) give these counts. The slice is a quarter of the estimate, because its
logic is four decoders, four compares and about 960 flops of pipeline. The top is
half as large again as the estimate, mostly in the issue window and its age matrix.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - Estimate
     - Measured
     - Planned size in the limits
   * - ``adf_slice``
     - 20,000 cells
     - 4,970 cells (959 flops, 8 clock gates) and 5 SRAMs
     - 10,000
   * - ``baboon_adf``, own logic
     - 15,000 cells
     - about 22,300 cells at W = 18 (22,347 in the latest placement run; about 26,900 at W = 24)
     - 30,000

The corrected planned sizes are 5,000 cells for the slice and 22,500 cells for the
top's own logic. The slice's ceiling is twice its corrected size, and the top keeps
its ceiling of 30,000. With the slice at its measured size, a slot of 58.3 by 170.6
um holds it at 53% utilization, and Q is 211.14 um (a square of 422.28 um with its
northeast quarter removed). The outline joined the limits at RTL freeze as a goal on
the die area of at most 178,400 um2, the bounding square of that L. CI measures the
die on the placed top. The band north of the SRAM columns in each slice is nearly empty, because
53% of a core sized around the SRAM columns is more than the logic needs.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The request bus (``req_*``) and the slice's ``core_rst_n`` start at the top's grant
register or reset register and pass the dispatch select and up to about 350 um of
repeated wire: about 60 ps of clock to output, 140 ps of select and multiplexer, 40
ps of fan-out and 200 ps of wire at SS with the late derate, about 440 ps in all.
With 220 ps for detours and the clock offset between the levels, the inputs are given
667 ps (60% of the period) after the mean clock arrival at the slice's registers.
The slice keeps 1,111 - 667 - 33 = 411 ps for its input buffer and request register.

The response bus (``rsp_*``) leaves the slice's response flops and crosses the same
distance to the top's landing registers, so the outputs are also given 667 ps. The
scan ports get 40% of the period in ``func`` and every port 40% in ``shift``. Every
port is driven by BUFx2_ASAP7_75t_R and loaded with 8 fF. These budgets stand in
``signoff/adf_slice.toml`` and ``constraints/adf_slice.func.sdc``, and the top's
paths into and out of the slices are timed against the slice's Liberty views.

RTL freeze
----------

The RTL of both levels (rtl/) is frozen at commit ``f62a51d``, whose change, a
register for the maintenance operand, came from the top's first clock-tree runs
(run record "Top: clock tree, routing and first full pass"). A later change to the
RTL needs a reason from a timing or sign-off report, a review finding or a failing
test, and its commit message names that reason. The ECO revision is made on the
routed database and is not part of the frozen RTL.

Changes after freeze:

- ``3407c44`` guards the slice's two op-spacing assertions until the slice's first
  reset. Reason: a failing test. The top's gate-level simulation (signoff gatesim
  on run r1) stopped at 1 ns from every random start, because the assertions were
  live while the top's reset synchronizer still held its power-up state. The guard
  register feeds only the assertions and is not in the netlist, but the mapping of
  the slice's logic changed with it (4,993 cells after synthesis against 4,935), so
  the slice is rebuilt and judged again. The same commit makes the top bench judge
  verdict transfers only once a core reset has acted.
- ``28eeb8e`` and ``0097e95`` change two top units. ``adf_maint``'s wait counter has
  five bits and reserves a slice at a count of 16, where it reserved at 15, one
  cycle before the rule of Maintenance operations and the reference model, for the
  first op of every command. ``adf_regport`` holds its operands through a register
  reset and clears them at the first edge after it, where they cleared with xreq
  while the core could still take them (Register port crossing). Reason: failing
  tests at the top's ports, the grant-sequence run with register commands and a
  register reset given as the core takes a command. The slice is unchanged, and
  the top is laid out again.

ECO revision
------------

The ECO revision changes the input of the hold bits and the drain points. A header
of the teardown job on virtual network 7 (fabric management) is never held, in the
walk and in the drain. In a drain cycle that is not the completion cycle, a vnet-7
header of the job that is written into the window and lies at or after its port's
recorded point (or whose port has drained) moves that point to just after itself,
and the move clears the port's drained flag in the same cycle. The drain therefore
also waits for its verdict, and the headers of the job on that port before the new
point are released one cycle later. In the cycle in which both drained flags are
set the teardown completes and no point moves, so such a header is looked up after
completion. The move is made at the window write because every older header of
both ports is then in the window or past it, so the drain never waits for a header
that held headers keep in a landing queue. The completion rule and the rest of the
design are unchanged, and the base revision does not contain the change.

The change adds no flop. It is made as a script on the routed top database with at
most 200 cells added, resized or moved, with spare cells placed beside
``adf_issue`` and ``adf_maint`` from the first layout. The clock tree, the scan chains and the slice
databases stay as they are.

Reference model and results
---------------------------

``model/adf_model.py`` is a cycle-accurate model of the top and the slices. It
models the ingress queues and ready, the window refill order, age, hold bits, busy
counts, maintenance take and reservation, the grant register, dispatch, the slice
slot, the response path, the reorder buffers, the verdict output registers, the
teardown walk and drain, and the verdict function. It reproduces the RTL cycle for
cycle at the ports. ``model/make_traces.py`` writes the port traces that the
testbench's ``grant_seq`` run replays, and ``model/check_model.py`` checks the
model's own function.

The rate is measured with both ports valid in every cycle, uniformly random job IDs
and virtual networks, and DMA always ready, after a warm-up, as the mean of three
seeds.

.. list-table:: Verdict rate (mean of seeds 1 to 3, 200,000 cycles each after 5,000 of warm-up)
   :header-rows: 1
   :widths: 30 30 40

   * - Window depth W
     - Reorder buffer depth D
     - Verdicts per cycle
   * - 8
     - 33
     - 1.371
   * - 16
     - 33
     - 1.617
   * - 18
     - 33
     - 1.642
   * - 18
     - 34
     - 1.645
   * - 18
     - unlimited
     - 1.660
   * - 20
     - 33
     - 1.655
   * - 24
     - 42
     - 1.715

The window depth is set by size and rate together. With 24 entries the first
synthesis put the top's own logic at about 24,000 cells against the plan's 15,000,
and the issue window alone at 13,400. The smallest depth that meets 1.6 after the
reorder buffer is sized by the rule below is the one nearest the planned size. At 16
entries that rule gives 31 slots and 1.61 verdicts per cycle, which leaves no room
for the variation of a finite workload (the testbench's workload run measures about
1% below the model). At 18 entries the margin is 2.8%, so the window has W = 18
entries, and the loop is shallower than at 24 (about 15 logic levels at 24 in the
loop's own synthesis). At 8 entries the rate is below the 1.4 that the requirements
accept at that depth.

The reorder buffer depth is the smallest from which every larger depth keeps the
rate within 1% of an unlimited buffer, at W = 18. That gives D = 34 (99.10%); 33
gives 98.95%. With an unlimited buffer a port used up to 58 slots. A slot index has 6
bits in the lookup tag, so D can grow to 64 without a format change. These figures
come from the model alone. The commands that made them are::

   python3 model/adf_model.py --rob-depth --window 18 --low 24 --high 56 --cycles 200000 --warmup 5000 --seeds 1 2 3
   python3 model/adf_model.py --rate --windows 8 16 18 20 24 --rob 33 --cycles 200000 --warmup 5000 --seeds 1 2 3

The row for 24 entries and 42 slots comes from the same depth run at W = 24, which
gave D = 42 there.

``python3 model/adf_model.py --rate --rob 34`` gives the rates at 8, 16 and 24
entries for one buffer depth. ``python3 model/make_traces.py`` regenerates the port
traces with fixed seeds, and ``--check`` compares the files with a fresh generation.
``python3 model/check_model.py`` checks the code, the hash, the verdict function, the
latency, the clear, the table commands, scrubbing and the teardown on random traffic.
