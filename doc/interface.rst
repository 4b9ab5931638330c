Baboon-ADF interface
====================

Baboon-ADF sits between the NIC's two receive parsers and receive DMA. Each parser
delivers headers on its own ingress port, and DMA takes the verdicts of that port in
the same order from a verdict port. Software reaches the domain tables through a
request and acknowledge register port on its own clock. This document gives what you
see at the ports and registers, and the outcome wherever two requests meet on one
address or resource. Formats, the hash and the cycle rules are in the specification.

Top ports
---------

Every output is driven straight from a flop. ``reg_*`` signals belong to
``reg_clk``, all others to ``core_clk``.

.. list-table:: ``baboon_adf``
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous (synchronized inside)
   * - ``reg_clk``
     - in
     - 1
     - north
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - register port reset, active low, asynchronous (synchronized inside)
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - west
     - header valid
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - west
     - port can accept a header
   * - ``ing0_hdr``, ``ing1_hdr``
     - in
     - 64
     - west
     - header
   * - ``vrd0_valid``, ``vrd1_valid``
     - out
     - 1
     - south
     - verdict valid
   * - ``vrd0_ready``, ``vrd1_ready``
     - in
     - 1
     - south
     - DMA takes the verdict
   * - ``vrd0_data``, ``vrd1_data``
     - out
     - 16
     - south
     - verdict
   * - ``reg_req``
     - in
     - 1
     - north
     - access request
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - north
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - south
     - [15:0] slice chains (slice k uses [2k+1:2k]), [18:16] top ``core_clk``
       chains, [19] top ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 20
     - south
     - chain outputs, same order as ``scan_in``

The port order in the module header is the order of this table. In the RTL,
``scan_out[19:16]`` are tied to 0, and the flow stitches the top's chains to them.

Slice ports
-----------

The slice ``adf_slice`` runs on ``core_clk`` alone. Its reset is the top's registered
core reset, so it is already synchronous. Every output is driven straight from a
flop.

.. list-table:: ``adf_slice``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - operation request, at most one every four cycles
   * - ``req_op``
     - in
     - 3
     - operation code (specification, section Slice operation slot)
   * - ``req_set``
     - in
     - 8
     - table set, or bitmap row for ROW_LOW, ROW_HIGH and CLEAR
   * - ``req_way``
     - in
     - 2
     - way for entry writes
   * - ``req_tag``
     - in
     - 7
     - {port, slot[5:0]} for lookups, returned unchanged
   * - ``req_data``
     - in
     - 64
     - payload, see below
   * - ``rsp_valid``
     - out
     - 1
     - one cycle per operation, four cycles after ``req_valid``
   * - ``rsp_maint``
     - out
     - 1
     - 1 for every operation but LOOKUP
   * - ``rsp_tag``
     - out
     - 7
     - the request's tag
   * - ``rsp_verdict``
     - out
     - 16
     - verdict of a lookup, 0 otherwise
   * - ``rsp_corrected``
     - out
     - 1
     - a way had a single-bit error (lookup or walk)
   * - ``rsp_uncorrectable``
     - out
     - 1
     - a way had a double-bit error (lookup or walk)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied to 0 in the RTL

.. list-table:: ``req_data`` by operation
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - ``req_data``
   * - LOOKUP
     - the header with the packet tag zeroed: [63:40] job, [39:36] virtual
       network, [35:28] endpoint, [27:0] 0
   * - WALK
     - [63:40] job, other bits 0
   * - WRITE_ENTRY, WRITE_RAW
     - the 64-bit entry word (WRITE_ENTRY replaces bits [63:57] with the check
       bits)
   * - ROW_LOW, ROW_HIGH
     - the low or high half of the 128-bit row
   * - CLEAR
     - 0

Handshakes
----------

Ingress
~~~~~~~

A header is accepted in every cycle in which ``ingN_valid`` and ``ingN_ready`` are
both 1. The filter does not require ``ingN_valid`` or the header to stay unchanged
while ``ingN_ready`` is 0. ``ingN_ready`` depends only on the filter's own state, so
a parser can look at it before it drives valid. After a core reset both ports stay
not ready until the clear after reset has finished, and then become ready in the
same cycle.

Verdicts
~~~~~~~~

A verdict is transferred in every cycle in which ``vrdN_valid`` and ``vrdN_ready``
are both 1. Once ``vrdN_valid`` is 1, it and ``vrdN_data`` hold until the transfer.
``vrdN_valid`` never depends on ``vrdN_ready`` in the same cycle. Verdicts leave each
port in the order in which the port accepted the headers, and DMA pairs them with
its packets by that position. Without conflict the verdict leaves 10 cycles after
the header's accept.

Register port
~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The filter raises ``reg_ack``, with ``reg_rdata`` for a read.
3. The master drops ``reg_req``.
4. The filter drops ``reg_ack`` in the cycle after it sees ``reg_req`` low.

``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls. One access runs at a
time. A write of COMMAND is acknowledged when the command is done. A read of STATUS,
CORRECTED or UNCORRECTABLE crosses to the core and back and takes a few ``reg_clk``
cycles at the specified clocks, and a few ``core_clk`` cycles more with a slowed
``core_clk`` (specification, Register port crossing). Every other access is answered in the ``reg_clk`` domain alone. While
``reg_rst_n`` holds the register domain in reset, ``reg_ack`` is 0 and requests are
ignored.

Registers
---------

Addresses are byte offsets of 32-bit words. An unmapped address reads 0, ignores a
write, and is acknowledged like any other access. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x00
     - ID
     - RO
     - reg
     - 0xADF0_0001
   * - 0x04
     - STATUS
     - RO
     - core
     - [0] clear after reset running, [2:1] teardown phase (0 idle, 1 walk,
       2 drain), [12:8] window occupancy, [20:16] window depth W (18)
   * - 0x08
     - CORRECTED
     - RO
     - core
     - [15:0] corrected error count, saturating
   * - 0x0C
     - UNCORRECTABLE
     - RO
     - core
     - [15:0] uncorrectable error count, saturating
   * - 0x10
     - ENTRY_LO
     - RW
     - reg
     - entry word [31:0]
   * - 0x14
     - ENTRY_HI
     - RW
     - reg
     - entry word [63:32]
   * - 0x18
     - JOB
     - RW
     - reg
     - [23:0] teardown job ID
   * - 0x20
     - ROW0
     - RW
     - reg
     - bitmap row [31:0]
   * - 0x24
     - ROW1
     - RW
     - reg
     - bitmap row [63:32]
   * - 0x28
     - ROW2
     - RW
     - reg
     - bitmap row [95:64]
   * - 0x2C
     - ROW3
     - RW
     - reg
     - bitmap row [127:96]
   * - 0x40
     - COMMAND
     - W, R
     - core
     - [2:0] op (1 entry write, 2 raw entry write, 3 bitmap row write,
       4 teardown), [6:4] slice, [9:8] way, [23:16] set (entry writes) or
       endpoint (row write). A read returns all 32 bits of the last write,
       whatever its op.

The staging registers (ENTRY_LO, ENTRY_HI, JOB, ROW0 to ROW3 and the read-back of
COMMAND) reset to 0 on a register reset only. A write of COMMAND with another op
value is acknowledged at once and has no effect. The error counters reset on a core
reset only.

.. list-table:: Commands
   :header-rows: 1
   :widths: 20 30 50

   * - Op
     - Operands
     - Done when
   * - 1 entry write
     - ENTRY_HI:ENTRY_LO bits [56:0], slice, set, way
     - the slice has written the encoded word
   * - 2 raw entry write
     - ENTRY_HI:ENTRY_LO as stored, slice, set, way
     - the slice has written the word
   * - 3 bitmap row write
     - ROW3:ROW0, slice, endpoint
     - the slice has written the row
   * - 4 teardown
     - JOB
     - the walk has finished and both ports have drained

Requests that meet
------------------

Table write against lookups of the same set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access to a slice's SRAMs is one four-cycle slot, and the slots of one slice
never overlap. A lookup therefore sees a set, and a bitmap row, either wholly before
or wholly after a table write, never a mix of old and new words. A row write lands
in one slot (ROW_HIGH), so no lookup sees half a new row.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Header of the same set (or endpoint row)
     - Sees
   * - verdict transferred before ``reg_req`` of the COMMAND write rose
     - the old word
   * - accepted after ``reg_ack`` of the COMMAND write rose
     - the new word
   * - any other
     - the old or the new word, the order is free

A lookup that corrects a word writes it back in its own slot, so a scrub never
overwrites a later table write.

Teardown against headers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No admit of the torn-down job J leaves either verdict port after the teardown's
``reg_ack`` has risen. Headers of other jobs are never held, but the walk takes 256
slots in every slice, so the lookup rate is lower during the walk. Held headers of J
stay in the window. When they fill it, every later header waits in the landing
queues and both ports stop accepting until the walk ends or, in the drain, until
completion.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Header of job J
     - Outcome
   * - verdict transferred before the COMMAND write
     - as looked up, admit possible
   * - accepted before its port's recorded point (the end of the walk)
     - verdict leaves before the acknowledge. It admits only if its lookup read
       its set before the walk step of that set, else NO_ENTRY.
   * - accepted at or after the recorded point
     - held until completion, then looked up: NO_ENTRY
   * - accepted after the acknowledge
     - NO_ENTRY, until software writes a new entry of J

A way of J with an uncorrectable error is not invalidated by the walk, and lookups of
its set return UNCORRECTABLE, so it never admits. Only one command runs at a time, so
no entry of J can be written during the teardown. Completion needs DMA to take every
verdict before the recorded points. A port whose DMA stalls delays the acknowledge
but never deadlocks it. In the ECO revision the drain also waits for the verdict of
every vnet-7 header of J that arrives during it, so such headers arriving on a port
less than a latency apart delay the acknowledge for as long as they keep coming.

Two ports' headers to one slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Headers are granted oldest first by acceptance. In one cycle port 0's header is
older than port 1's. A slice takes one operation per four cycles, so two headers to
the same slice are granted at least four cycles apart and the older one goes first,
unless it is held. Lookups change no table contents except scrubs, which restore the
same data, so both verdicts are the same in either order. Each port's verdict order
is independent of the other port.

Command during the clear after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A COMMAND write that arrives while the clear runs waits until the clear has
finished, then runs, and is acknowledged when done. The clear's length is given in
the specification, Clear after reset. A status read during the clear is answered at once, with STATUS [0] =
1.

Status read during a command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A status read is answered at once, also while a command runs. The port takes one
access at a time and acknowledges a command only when it is done, so a read meets a
running command only after a register reset has abandoned the command's access. The
core then still performs the command, and STATUS shows its progress (for a teardown,
the phase in [2:1]). The counts of CORRECTED and UNCORRECTABLE are those of the
cycle in which the core took the read.

Unmapped addresses
~~~~~~~~~~~~~~~~~~

A read of an unmapped address returns 0, and a write is ignored. Both are
acknowledged in the register domain without a crossing, also during the clear and
while a command runs in the core. Bits [1:0] of ``reg_addr`` are ignored, so
offset 0x05 reads STATUS.

Core reset alone
~~~~~~~~~~~~~~~~

Within five ``core_clk`` cycles after ``core_rst_n`` falls, ``ingN_ready`` and
``vrdN_valid`` are 0, and they stay 0 while the reset is asserted. Every accepted header whose verdict was not transferred is discarded, and
its verdict never appears. The ports stay not ready until the clear after reset has
finished, and the first header after the reset is accepted in the first ready
cycle. The error counters read 0.

The clear after reset writes every table entry and bitmap row to zero, so every
table write made before the reset is lost. This includes a command whose done had
already entered the register domain's synchronizer when the reset came: it can be
acknowledged up to about four ``reg_clk`` cycles after ``core_rst_n`` falls, and the
clear then removes its effect. Reload the tables after STATUS bit 0 reads 0.

The register domain is not affected. ``reg_ack`` and ``reg_rdata`` hold, and the
staging registers keep their values. A COMMAND write that the reset interrupted is
performed again after the clear and then acknowledged, which is safe because every
command is idempotent. A status read that the reset interrupted is answered after
the reset ends.

After a core reset the receive parsers and DMA must drop the packets whose headers
were accepted and whose verdicts were not transferred before the reset, before the
first header after it is delivered. DMA then pairs the next verdict with the first
packet after the reset. A minimal rule for both sides: DMA counts per port the
packets delivered and the verdicts taken since the last reset, and drops the
difference.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``reg_ack`` and ``reg_rdata`` are 0, requests are ignored, and the staging
registers clear at the first ``reg_clk`` edge after the reset. A command that the
core is running, or takes in the first core cycles of the reset, is finished
without an acknowledge. Its effect still happens, because the core completes it. The master
must start a new access after the reset. If ``reg_req`` is still 1 when the reset
ends, it is taken as a new access with the operands present then. A teardown
acknowledged after a register reset is always the teardown of the access that asked
for it. The ingress and verdict ports are not affected.

Reset lengths
~~~~~~~~~~~~~

Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and ``reg_rst_n`` low for
at least 4 ``reg_clk`` cycles, with both clocks running. With a ``core_clk`` slower
than specified, hold ``reg_rst_n`` low also for at least 2 ``reg_clk`` cycles plus 4
``core_clk`` cycles. Either reset can be given
alone, together with the other, or in any cycle of a register access.

Integration notes
-----------------

The chip integrator's view of the block is given in the document Baboon-ADF
integration notes. It covers the outline and pin edges, the supply bumps that the
package must provide, clocks and resets, scan, the port budgets, the slice abstract
and how each revision is rebuilt.
