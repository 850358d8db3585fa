Design plan
===========

Dividend-IOPMP is built as two levels in ASAP7. The top ``iopmp`` holds the
spine, which buffers and arbitrates the four request ports, maps sources to
domains, computes each burst's range and merges the results. Eight instances
of the hardened partition ``iopmp_slice`` (``u_slice_0`` to ``u_slice_7``)
each hold 16 of every domain's 128 entries in four pipelined stages. The main
clock ``clk`` runs at 1,067 MHz (period 937 ps) and the register ring clock
``ring_clk`` at 100 MHz, asynchronous to it. What is seen at the ports is given
in the interface document. This document gives the structure that produces
it, the floorplan and the clocking.

Pipeline
--------

Edges are counted from the edge that accepts a request (edge 0). With
``STAGES`` stages a slice adds ``STAGES + 1`` edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Captured
   * - 0
     - port buffer, two entries a port, ``reqN_ready`` from a register
   * - 1
     - issue register: the round-robin winner among the four port buffers and
       the sequencer's slot
   * - 2
     - broadcast registers in the south block: domain from the source table,
       first and last granule from the range unit; one copy per slice pair
   * - 3
     - slice input register, after the haul up the spine
   * - 4 to 7
     - stage ``s`` SRAM reads the domain's row at edge ``4 + s``
   * - 5 to 8
     - raw lane results of stage ``s`` (overlap, cover, permit) and the
       stage's parity flag at edge ``5 + s``; the lane priority of stage ``s``
       and the carried result are resolved in the following cycle, beside
       stage ``s + 1``'s compare
   * - 8
     - slice output register: carried result of stages 0 to 2, raw lanes of
       stage 3, the head and tail bits
   * - 9
     - spine merge input registers
   * - 10
     - response register, after the merge resolves each slice's head entry,
       stage 3's lanes and the slice priority

The initiator samples the response at edge 11. The latency is
``STAGES + 7`` = 11 edges against the bound of ``STAGES + 8`` = 12. The tag,
port and spine-level fault of each check stay in the spine in a delay line of
the fixed latency.

Slots
^^^^^

Every cycle the issue register holds one slot, which travels down the pipeline
to every slice. A slot is a check, or one of the sequencer's kinds.

.. list-table::
   :header-rows: 1

   * - Slot
     - Effect in the slices
   * - check
     - every stage reads the domain's row and compares the burst
   * - probe
     - the stage that holds the entry reads the row, and the owning slice
       returns the entry on ``result_entry``
   * - read
     - first of a read-modify-write pair: the target stage reads the row
   * - write
     - second of the pair, one cycle behind the read: the target stage writes
       back the row it just read, with the new entry merged into its lane
   * - fill
     - walk: every stage of every slice writes the row with the slot's entry in
       all four lanes, because the read data is undefined at power-up
   * - source
     - writes a source table row at the issue register; no effect in the slices

A probe and a read are the same operation in the slice (``OP_READ``). The
read-modify-write keeps all four lanes of the row because the SRAMs have no
write mask. The pair is never split, because the sequencer owns every slot
while it holds the ports. On a cycle without a write, every lane of the write
data takes the slot's entry, which is held in a gated register, so the
SRAM's 256 data pins stand still while checks read row after row. The view
charges 0.013 pJ to each toggle of a data pin, 0.71 mW a slice on the
workload when the write data followed the row read (run S13).

Slice ports
^^^^^^^^^^^

Every slice input is registered at the slice input register and every output
comes from the slice output register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - main clock
   * - ``reset``
     - 1
     - in
     - synchronous reset, active high, from the spine's main reset
   * - ``check_valid``
     - 1
     - in
     - the slot is a check
   * - ``check_domain``
     - 6
     - in
     - the row of every slot
   * - ``check_first``
     - 46
     - in
     - first granule ``F``
   * - ``check_last``
     - 46
     - in
     - last granule ``L``
   * - ``check_write``
     - 1
     - in
     - burst direction
   * - ``entry_op``
     - 2
     - in
     - ``OP_NONE``, ``OP_READ``, ``OP_WRITE``, ``OP_FILL``, driven for each
       slice on its own (only the owning slice sees a read or a write)
   * - ``entry_index``
     - 4
     - in
     - entry in the slice: stage in bits 3:2, lane in bits 1:0
   * - ``entry_data``
     - 64
     - in
     - the new entry in its stored form (with ``lock_copy``, ``nonempty`` and
       ``parity``)
   * - ``result_valid``
     - 1
     - out
     - the check result below is valid (open at the top)
   * - ``result_head``
     - 6
     - out
     - entry ``16k``: ``{tor, first_below, last_below, overlap, cover,
       permit}``
   * - ``result_carry``
     - 3
     - out
     - ``{overlap, cover, permit}`` of the lowest overlapping entry among
       entries ``16k+1`` to ``16k+11``
   * - ``result_lanes``
     - 12
     - out
     - raw lanes of stage 3, lane ``j`` in bits ``3j+2:3j`` as
       ``{overlap, cover, permit}``
   * - ``result_parity``
     - 1
     - out
     - a parity error in any of the slice's 16 entries of the row
   * - ``result_tail``
     - 2
     - out
     - entry ``16k+15``: ``{first_below, last_below}``
   * - ``result_entry_valid``
     - 1
     - out
     - a probe result (open at the top)
   * - ``result_entry``
     - 64
     - out
     - the entry that an ``OP_READ`` slot read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1
     - in, in, out
     - one scan chain

``first_below`` is ``F < addr`` and ``last_below`` is ``L < addr``, on the
unmasked ``addr`` field. ``tor`` is 1 for a TOR entry whose ``nonempty`` bit
is 1, and ``overlap`` and ``cover`` of the head are valid for NA4 and NAPOT
only. ``permit`` is ``w`` for a write burst and ``r`` for a read burst. A
lane with a parity error reports no overlap. The spine resolves the head of
slice ``k`` from the tail of slice ``k - 1`` (slice 0 uses base 0):
``overlap = F < top and not L < base`` and ``cover = not F < base and
L < top``.

A slot taken by the slice input register at an edge gives its result at the
slice output register ``STAGES + 1`` edges later. ``result_valid`` is 1 for
one cycle for each check slot, and ``result_entry_valid`` for each
``OP_READ`` slot, and both are 0 otherwise. The result bus and
``result_entry`` are undefined while their valid bit is 0. A slot presented
while ``reset`` is asserted is dropped, and the outputs' valid bits are 0
from the first edge of reset until the first slot taken after it comes out.
A reset leaves the SRAM rows as they are, and the spine's walk rewrites them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``iopmp``
     - top
     - spine and the eight slices
   * - ``iopmp_port_buffer``
     - spine
     - two-entry buffer of one request port, registered ready
   * - ``iopmp_arbiter``
     - spine
     - round-robin issue among ports and the sequencer, port hold
   * - ``iopmp_range``
     - spine
     - first and last granule, illegal burst
   * - ``iopmp_source_table``
     - spine
     - 256 source rows, clock-gated, cleared by reset
   * - ``iopmp_broadcast``
     - spine
     - broadcast registers of one slice pair (pair ``p`` drives slices ``2p``
       and ``2p + 1``)
   * - ``iopmp_delay_line``
     - spine
     - valid, probe flag, port, tag and spine fault of each slot, and the
       owning slice of a probe, from the issue register to the response
       register
   * - ``iopmp_merge``
     - spine
     - slice results to response, probe results to the sequencer; the
       slice results are loaded under the delay line's check flag and a
       probe's entry is taken from the slice that the delay line names, so
       the slices' ``result_valid`` and ``result_entry_valid`` are left open
       at the top
   * - ``iopmp_sequencer``
     - spine
     - ring accesses on the main side: probes, lock rule, range-nonempty
       bits, read-modify-write pairs, source writes, post-reset walk
   * - ``iopmp_ring_node``
     - spine
     - ring port on ``ring_clk``, request side of the handshake, ``STATUS``
   * - ``iopmp_ring_main``
     - spine
     - main side of the handshake
   * - ``iopmp_reset_sync``
     - spine
     - both reset pins synchronized into both clocks
   * - ``iopmp_sync``
     - both
     - synchronizer wrapper
   * - ``iopmp_clock_gate``
     - both
     - clock gate wrapper around the ASAP7 ICG, test enable on ``scan_en``
   * - ``iopmp_slice``
     - slice
     - input register, stages, output register
   * - ``iopmp_slot``
     - slice
     - slot register, used as the input register and as each stage's
       compare register
   * - ``iopmp_stage``
     - slice
     - one SRAM, four lane compares, raw lane registers, carry resolution;
       the last stage's result registers are the slice output register
   * - ``iopmp_lane``
     - slice
     - compare of one entry against the burst, with a log-depth NAPOT mask
   * - ``iopmp_sram``
     - slice
     - wrapper of ``fakeram7_64x256``

Instance names that the testbench relies on: ``u_slice_k`` in the top, and
``g_stage[s].u_stage.u_sram.u_ram`` inside a slice.

Spine unit ports
^^^^^^^^^^^^^^^^

Resets inside the spine are synchronous and active high. ``iopmp_reset_sync``
turns the two reset pins into four: ``main_reset`` and ``ring_reset_main`` on
``clk``, ``ring_reset`` and ``main_reset_ring`` on ``ring_clk`` (the first word
names the reset pin, the last the clock). ``main_reset`` comes from a
synchronizer of three stages, whose second stage is also brought out as
``main_reset_next`` for the port buffers' ready registers.

.. list-table:: ``iopmp_sequencer`` (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``reset``
     - in
     - ``reset`` is ``main_reset``
   * - ``access_valid``, ``access_write``, ``access_addr[15:0]``,
       ``access_data[63:0]``
     - in
     - a ring access from ``iopmp_ring_main``: ``access_valid`` is a
       one-cycle pulse, the payload stays in its capture registers until
       ``access_done``
   * - ``access_done``, ``access_error``, ``access_rdata[63:0]``
     - out
     - its answer: ``access_done`` is a one-cycle pulse, ``access_error``
       and ``access_rdata`` hold until the next access, and
       ``iopmp_ring_main`` passes them to the ring node unregistered
   * - ``slot_valid``, ``slot_kind[2:0]``, ``slot_domain[5:0]``,
       ``slot_index[7:0]``, ``slot_data[63:0]``, ``slot_source[7:0]``
     - out
     - a slot to issue (``KIND_PROBE``, ``KIND_READ``, ``KIND_WRITE``,
       ``KIND_FILL``, ``KIND_SOURCE``); held until ``slot_issue``
   * - ``slot_hold``
     - out
     - hold every request port not ready and drain the port buffers
   * - ``slot_issue``
     - in
     - the slot entered the issue register at this edge
   * - ``probe_valid``, ``probe_data[63:0]``
     - in
     - probe results, in the order of the probe slots
   * - ``source_read_index[7:0]``, ``source_read_row[6:0]``
     - out, in
     - direct read of a source row (``{valid, domain}``), combinational
   * - ``main_ready``
     - out
     - the walk has ended; request ports may be ready

``slot_index`` is the entry number in the domain (0 to 127). ``slot_data``
is the stored form of the entry for ``KIND_WRITE`` and ``KIND_FILL``, and
``{valid, domain}`` in bits 6:0 for ``KIND_SOURCE`` (with ``slot_source``).
Under ``slot_hold`` the arbiter issues the buffered requests first and then
takes the sequencer's slot in every cycle in which it is valid, so a read and
its write issue in consecutive cycles.

.. list-table:: ``iopmp_ring_main`` (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``main_reset``, ``ring_reset_main``
     - in
     - clock and resets
   * - ``request_toggle``, ``request_write``, ``request_addr[15:0]``,
       ``request_data[63:0]``
     - in
     - from ``iopmp_ring_node``, on ``ring_clk``; the toggle is synchronized
       inside, the payload is stable while a request is open
   * - ``ack_toggle``, ``ack_error``, ``ack_data[63:0]``
     - out
     - to ``iopmp_ring_node``, stable while the acknowledge is open
   * - ``access_*``
     - out, in
     - to and from ``iopmp_sequencer``

.. list-table:: ``iopmp_ring_node`` (``ring_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_clk``, ``ring_reset``, ``main_reset_ring``
     - in
     - clock and resets
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - the top's ring ports
   * - ``request_*``
     - out
     - to ``iopmp_ring_main``
   * - ``ack_toggle``, ``ack_error``, ``ack_data[63:0]``
     - in
     - from ``iopmp_ring_main``; the toggle passes three synchronizer stages
   * - ``main_ready``
     - in
     - from ``iopmp_sequencer`` on ``clk``, synchronized inside

Every ``iopmp_sync`` is instantiated inside these units. ``iopmp_reset_sync``
has ports ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, the four resets
and ``main_reset_next``.

Ring handshake
^^^^^^^^^^^^^^

An access crosses from ``ring_clk`` to ``clk`` by a toggle handshake. The ring
node holds the payload stable, flips its request toggle and waits. The main
side sees the synchronized toggle differ from its acknowledge toggle, captures
the payload and hands it to the sequencer. When the sequencer is done, the
main side holds the result, flips its acknowledge toggle, and the ring node
captures the result when it sees the synchronized acknowledge.

Each reset is synchronized into both domains. The ring reset holds both sides
of the handshake clear, because clearing one toggle alone makes a false
request or acknowledge. The main side clears within four cycles of ``clk`` and
the ring side within four cycles of ``ring_clk``, so a cleared acknowledge
toggle could reach the ring side before its own reset does. The acknowledge
therefore passes three synchronizer stages against two for the ring reset. A
ring reset never aborts an access that the main side has captured: the
sequencer finishes it and its result is discarded, and the main side takes no
new request until the sequencer is idle.

The main reset clears neither toggle, because the ring node could take a
cleared acknowledge toggle for an acknowledge. The main reset synchronizer has
three stages. The main logic takes its reset from the third, and the port
buffers clear their ready registers from the second, one edge earlier, so no
request is accepted at an edge at which the logic behind the port is in
reset. The main side acknowledges an
access that its reset cuts short, or one that arrives during the reset, with
an error and zero data. An access that the sequencer finished before the reset
reached it keeps its normal answer, and the sequencer holds that answer's
error bit and data through the reset until the ring node has taken them. The
ring node keeps waiting for the acknowledge through a main reset, and a main
reset of the specification's minimum length is long enough that an access the
ring node sends just before it sees the reset still meets the reset on the
main side.

Sequencer
^^^^^^^^^

An entry write to entry ``i`` of domain ``d`` runs in these steps.

1. Probe entries ``i - 1``, ``i`` and ``i + 1`` (those that exist) and wait
   for their results.
2. Apply the lock rule of the interface document. A refused write ends with an
   error.
3. Compute ``nonempty`` of entry ``i`` (``addr[i-1] < new addr``, or
   ``new addr != 0`` for entry 0) and of entry ``i + 1``
   (``new addr < addr[i+1]``).
4. Raise the port hold. Once the buffered requests have issued, issue the read
   and write slots for entry ``i``, and, if entry ``i + 1``'s ``nonempty``
   changes, a second pair for entry ``i + 1`` with ``nonempty`` and
   ``parity`` flipped in its probed value. Drop the hold and answer.

A source write raises the hold and issues one source slot. A read of an entry
issues one probe. A read of a source row reads the table through a register
for each group of 16 rows and answers a cycle later.

Every check is broadcast to the slices, one with a spine fault (an unmapped
source or an illegal burst) too. Its response takes the spine's fault, so
what the slices return for it is never used, and the broadcast's check flag
does not wait on the table read.

Floorplan
---------

Slice
^^^^^

The outline is a 1.5:1 rectangle with its short edge on the spine. The four
SRAMs stand in two columns of two, flush with the north and south core edges,
pins facing west. Stages 0 and 1 are in the column nearer the spine, stages 2
and 3 flush with the east edge. The input, output and merge registers sit near
the west edge, where every wide port is placed in the spine's bus order.
Routing and power use M1 to M6.

Top
^^^

The spine is a vertical strip between two columns of four slices. West slices
are mirrored about the vertical axis, so every slice's pin edge faces the
spine. Channels between slices are 12 um at most. A south block below pair 0
holds the port buffers, arbiter, source table, range unit, broadcast
registers, ring node, sequencer, merge and response registers. The fabric's
buses and the ring enter on the south edge in the fabric's order, split about
the spine's axis, 529 pins on M5 over 240 um. The clock, both resets, the scan
enable and the scan ports stand between the two halves, on the axis, so that
the nets to the slices' test pins climb the spine rather than cross the
slices. The south block's logic is fenced around the spine's axis and spread
over the fence at 30% density for global placement, so that the nets from the
pins and the slices reach it without crowding M2 to M4. Top signals use M2 to
M7, power M8 and M9.

Sizes and margins
-----------------

Clock and stage budget
^^^^^^^^^^^^^^^^^^^^^^

The main clock is the LPDDR5X-8533 command clock, 1,067 MHz, so the period is
937 ps. At the slow corner (SS, 0.63 V, 100 C) a stage's compare cycle starts
at the SRAM clock pin. The SRAM's clock-to-output is 218 ps in its typical
view, 240 ps with the 10% derate that a typical-only view carries. Taking off
28 ps of setup uncertainty and about 30 ps of flop setup leaves about 640 ps,
or about 610 ps of cell delay once the 5% late derate is applied. That holds
the masked 46-bit compare, the cover and mode select and the raw lane
register, but not the four-lane priority as well, which is why the priority is
resolved a cycle later (review finding R4).

Latency
^^^^^^^

A check takes one edge each for the port buffer, the issue register, the
broadcast register and the slice input register, ``STAGES`` edges of SRAM
reads, one edge for the slice output register, one for the merge input
register and one for the response register. The initiator samples the
response one edge later. That is ``STAGES + 7`` = 11 edges against the bound
of ``STAGES + 8`` = 12.

Cell counts
^^^^^^^^^^^

Cells were planned at 21,000 a slice and 13,000 in the spine. The first
syntheses at four stages gave 22,424 cells a slice and 17,637 in the spine, so
the spine's plan is corrected to about 17,600 cells. The slice keeps its plan.
The counts are of standard cells in the synthesized netlist. They leave out
the SRAMs, the slices in the spine, and the repeaters, hold buffers and clock
tree cells that placement adds. Those are measured on the routed levels by
``scripts/cell_checks``.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesized (cells)
     - Synthesized area (um2)
   * - spine
     - 17,600
     - 17,435
     - 2,410.0
   * - slice, each of eight
     - 21,000
     - 22,424
     - 2,410.1

The spine now stands 165 cells under its corrected plan. Its source table's
ring read passes a register stage of 16 groups of 7 bits, and the check read
takes its group and row one-hot from the issue register, which left out the
index decode (the table fell from 9,782 to 8,987 cells, and the arbiter grew
from 955 to 1,024).

Most of the spine's difference from the first estimate of 13,000 lies in the
source table, which holds 8,987 cells, half of the spine. Its 256 rows of 7
bits are only 1,792 flops and 256 clock gates, and the ring read register adds
112 flops. The other 6,827 cells are the row write decode and the two 256-row
read ports, one for the check on its way to the broadcast registers and one
for the ring. The four port buffers follow with 1,668 cells (155 flops each,
for two entries of 76 bits), then the four broadcast copies (1,428, one copy
for each slice pair), the merge (1,147) and the range unit (447). These five
units hold 13,677 cells, 78% of the spine. The arbiter, the sequencer, both
sides of the ring handshake, the delay line and the reset synchronizers hold
3,691, and the top module's own logic 67.

The slice stands 1,424 cells (7%) over its plan. Its 16 lanes hold 15,152
cells (947 each), two thirds of the slice. Each stage adds its compare
register (349 cells) and its own logic of 1,198 to 1,351 cells: the row merge
of the read-modify-write, the select of the carried entry, the probe read, the
TOR bases, the carry resolution and the result registers. Stage 0 has the
least, because it has no stage before it and so no select of the carried
entry. The slice output register is part of stage 3.

The two tables below were generated by ``scripts/unit_cells``, from the
sources with the digests given in their titles. The script runs the flow's own
synthesis of each level with the flow's settings, the slice standing in the
top as a black box, and counts the cells of every module instance. The flow's
synthesis keeps every module apart, so the sum of the units is also the flow's
synthesized count of the level, and the script fails if the two differ. Clock
gates, synchronizers and the SRAM wrapper are counted in the unit that holds
them. Copies with equal counts share a line, which gives the cells and area of
all copies together.

.. list-table:: spine (``iopmp``, sources 8b9715955aa4)
   :header-rows: 1

   * - Instance
     - Module
     - Copies
     - Cells
     - Area (um2)
   * - (own logic)
     - ``iopmp``
     - 1
     - 67
     - 6.1
   * - ``g_pair[*].u_broadcast``
     - ``iopmp_broadcast``
     - 4
     - 1,428
     - 238.3
   * - ``g_port[*].u_port_buffer``
     - ``iopmp_port_buffer``
     - 4
     - 1,668
     - 267.1
   * - ``u_arbiter``
     - ``iopmp_arbiter``
     - 1
     - 1,024
     - 129.6
   * - ``u_delay_line``
     - ``iopmp_delay_line``
     - 1
     - 242
     - 41.6
   * - ``u_merge``
     - ``iopmp_merge``
     - 1
     - 1,147
     - 172.7
   * - ``u_range``
     - ``iopmp_range``
     - 1
     - 447
     - 45.8
   * - ``u_reset_sync``
     - ``iopmp_reset_sync``
     - 1
     - 20
     - 3.2
   * - ``u_ring_main``
     - ``iopmp_ring_main``
     - 1
     - 447
     - 55.1
   * - ``u_ring_node``
     - ``iopmp_ring_node``
     - 1
     - 591
     - 78.3
   * - ``u_sequencer``
     - ``iopmp_sequencer``
     - 1
     - 1,367
     - 167.9
   * - ``u_source_table``
     - ``iopmp_source_table``
     - 1
     - 8,987
     - 1,204.3
   * - total
     -
     -
     - 17,435
     - 2,410.0

Macros left out of the counts: 8 ``iopmp_slice``.

.. list-table:: slice (``iopmp_slice``, sources 2dd8c5a0a0b3)
   :header-rows: 1

   * - Instance
     - Module
     - Copies
     - Cells
     - Area (um2)
   * - (own logic)
     - ``iopmp_slice``
     - 1
     - 282
     - 36.6
   * - ``g_stage[0].u_stage``
     - ``iopmp_stage``
     - 1
     - 1,198
     - 112.7
   * - ``g_stage[1].u_stage``
     - ``iopmp_stage``
     - 1
     - 1,350
     - 129.6
   * - ``g_stage[2].u_stage``
     - ``iopmp_stage``
     - 1
     - 1,351
     - 127.8
   * - ``g_stage[3].u_stage``
     - ``iopmp_stage``
     - 1
     - 1,346
     - 128.9
   * - ``u_input``
     - ``iopmp_slot``
     - 1
     - 349
     - 58.3
   * - ``g_stage[*].u_stage.g_lane[*].u_lane``
     - ``iopmp_lane``
     - 16
     - 15,152
     - 1,583.0
   * - ``g_stage[*].u_stage.u_slot``
     - ``iopmp_slot``
     - 4
     - 1,396
     - 233.2
   * - total
     -
     -
     - 22,424
     - 2,410.1

Macros left out of the counts: 4 ``fakeram7_64x256``.

Stage count
^^^^^^^^^^^

``STAGES`` was set from the first synthesis of the slice at full size. At four
stages the slice has 22,424 cells against the planned 21,000. A stage with its
lanes and compare register holds about 5,450 cells, so three stages would land
near 17,000 and five near 28,000, and four is nearest.

Slice outline
^^^^^^^^^^^^^

The outline is sized from the netlist after the scan flops are swapped in,
2,484 um2 of cells, and four SRAMs of 33.25 x 46.8 um (6,224 um2). At 54%
starting utilization the core needs about 16,120 um2, which as a 1.5:1
rectangle is about 155 x 104 um. On the placement grid the die is
157.680 x 105.840 um (1.490:1), the core 155.520 x 103.680 um, and the
starting utilization is 54.01%. The 105.840 um west edge faces the spine and
takes two SRAMs of 46.8 um, stacked, with room for the rows between them.

Top outline
^^^^^^^^^^^

Two slices of 157.680 um and a spine of 47.52 um give a width of 365.040 um
with the core margins. Four slices of 105.840 um with three 10.8 um channels
and a south block of 64.8 um give a height of 522.720 um. The channels are
under the limit of 12 um.

Port budgets
^^^^^^^^^^^^

Every slice port is registered on the slice side, so the budgets split each
cycle between the spine and the slice. Each budget is set from the worst of
the eight placed contexts in the flat timing of run T22, with margin for the
next rebuild. Times are against the mean clock arrival of the slice's
registers.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Budget outside the slice, ``func``
     - Left inside the slice
     - Worst context in T22
   * - ``check_*``, ``entry_*``, ``reset`` (inputs)
     - 630 ps max, 30 ps min
     - 279 ps after uncertainty
     - 598.7 ps at pair 3 (``entry_data``), 40.6 ps at pair 0
   * - ``result_*`` except ``result_entry`` (outputs)
     - 600 ps max, -32 ps min
     - 309 ps after uncertainty, no change before 40 ps
     - needed by 379.7 ps at pair 3, held to 26.4 ps at pair 0
   * - ``result_entry`` (output)
     - 749 ps max, -32 ps min
     - 160 ps after uncertainty
     - needed by 181.0 ps at pair 3

The outside part of an input is the broadcast register's clock-to-output and
the haul up the spine with its repeaters. Pair 3's ``check_last`` and
``entry_data`` arrived within 4.1 and 1.3 ps of the former 600 ps, so the
budget is raised to 630 ps. The earliest broadcast reaches pair 0's slice
inputs 40.6 ps after the edge at the fast corner. The slice counts on 30 ps,
since with a minimum of 0 ps its clock tree step needed 1,000 hold buffers
(run R1) and with 30 ps 789 (run F1).

The results run down the spine to the merge input registers in the south
block. The merge registers of pairs 0 and 1 are clocked after the slices'
registers, so a result must not change at the slice pin until 26.4 ps after
the edge at the fast corner. The minimum output delay of -32 ps holds every
result output until 40 ps. ``result_entry`` carries the probe entry, which
also passes the and-or over all eight slices ahead of the probe register. From
pair 3 the spine needs it 181.0 ps after the edge, so the slice must deliver
it within 160 ps.

In the ``shift`` mode each chain runs between two top ports that take half the
10 ns period each, and the spine's wire to pair 3 adds up to 511 ps. Every
slice port therefore has 6,000 ps outside the slice in that mode, which leaves
3,972 ps inside it. The top's own port budgets are the specification's: 375 ps
input delay on requests, 420 ps output delay on responses and ``reqN_ready``,
and half the ring period on ring ports, all against the mean clock arrival.

Power and IR drop
^^^^^^^^^^^^^^^^^

The static IR limit of 3% per rail is shared as 1.0% inside the slice and 2.0%
at the top, since the two drops add. Each SRAM is taken at 3 mW, 12 mW a
slice, which its view gives at full load on the workload (1.345 pJ on each
clock edge and 0.13 mW of leakage). The slice grid has rails on M1 and M2, M5 and M6 straps at a 5.4 um
pitch, M5 straps over the SRAMs, and its supply pins on M6. The M2 rails give
the grid's via stacks a full M2 landing, which the V1 end-cap spacing rule
needs. The spine's cells have the same rails and straps. The top has M7 straps over
the slices at 10.8 um to reach their M6 pins, and none over the spine and the
south block, whose M7 tracks carry the long hauls and the clock trunk. There
the M5 straps reach M8 through via stacks where they cross it. M6 and M8 both
run east to west, so each M8 strap lies in a gap between M6 strap pairs, and
a stack's M6 landing touches no M6 strap of the other net. A stack has at
most 7 rows of cuts, so that its M6 and M7 landings stand about 0.52 um tall
against M6's 0.64 um maximum width. M8 straps of 1.6 um
alternate between ``VDD`` and ``VSS`` every 5.4 um, one in each such gap, and
M9 straps of 1.6 um stand at a 21.6 um pitch. The block is fed from the chip's
bumps over it, through the M9 straps.

Clocking
--------

The root is the ``clk`` pin at the south edge on the spine's axis. A root
buffer beside the pin drives two branches: the spine's own tree, which the
tree builder makes, and the trunk to the slices. The slices' ``clk`` pins are
held out of the tree builder's net, because it would give them a macro tree
of their own. The trunk is a chain of BUFx16f buffers up the spine's axis to
the middle of the spine, at most 90 um apart, then a split with equal wire
to two buffers level between pairs 0 and 1 and between pairs 2 and 3, and from
each to two pair taps level with the slices' ``clk`` pins. Each tap drives
the two slices' pins, 24 um to either side. Clock nets route on M5 to M7.

Every flop and SRAM clock pin at both levels aims at one arrival. A slice
register is reached at its tap's arrival at the slice's ``clk`` pin plus the
slice's own mean insertion delay, which the slice's timing view records at
its corner. The tree builder clocks the registers below the wide clock gates
(the merge, the broadcast copies, the issue slot) about 25 ps ahead of the
spine's median, so every spine leaf net whose registers stand more than half
a pad buffer (13 ps) ahead of the median at the slow corner gets a BUFx4 pad
in front of them. The spine's branch, or the trunk if it is the earlier, is
then padded at its root with BUFx4 buffers until the spine's mean arrival
stands 35 ps after the slices' in the placement estimate, within 15 ps. The
offset has two reasons. Routing moved the slices 23 ps later against the
spine than the estimate (T18 against T20), and the spine reaches the common
arrival through pad cells, whose delay falls more at FF than the trunk's wire
delay does. A spine slightly after the slices at SS therefore stands inside
their spread at FF. The limits are 595 ps of insertion delay at every sink,
100 ps of skew across both levels and 80 ps inside a slice. The design aims
at a tenth inside each (535, 90 and 72 ps).

Inside the slice the tree builder clocks the flops and clock gates. The SRAM
clock pins are held out of it, because it would clock them from a macro tree
of their own well ahead of the flops. Each SRAM then joins the nearest
ungated net whose driver is clocked at least 60 ps before the flops' median,
through a branch buffer beside that net's driver, and its branch gets further
buffers until its arrival lies within 15 ps of the median. Only nets that
early are taken, because the tree builder puts delay buffers ahead of some
ungated branches, and an SRAM on such a branch cannot be brought earlier (run
S7's stage 2 SRAM stood 94 ps after the median). With a lead of 40 ps, run
S8's stage 3 SRAM still stood 16 ps after the median with no branch buffer,
and it set the slice's worst setup path.

Each leaf buffer that the tree builder makes, at both levels, then takes the
smallest of BUFx4f, BUFx6f and BUFx12f that keeps its output slew within
40 ps at the slow corner. The tree builder gives every level its one buffer
type, BUFx12f, while most leaves drive about nine clock pins, and a BUFx12f
draws about twice a BUFx4f's internal power at such a load. The levels above
the leaves keep their size, because sizing them too moved subtrees of
different depth apart (70 ps of spread in the slice at global route, run
S18). Registers that capture a request input are not padded, because the
input's hold is counted from the mean arrival.

Hold is repaired with a 15 ps margin in two calls, because the repair takes
the one cell with the best delay for its area for every fix of a call.
HB4xp67 delay cells alone fix the paths that need more than one buffer, with
the margin lowered by one BUFx2's FF delay (16 ps), and BUFx2 alone fixes the
rest. Delay cells are barred again before any repair of slew or
capacitance. Before the hold repair, cells on paths with setup slack are
downsized for power, each in its own threshold flavour, since a swap of
flavour saves nothing at TT and slows the cell.

Scan
----

Each slice holds one chain from its ``scan_in`` to its ``scan_out`` port. The
spine has two chains, one for ``clk`` and one for ``ring_clk``, on top ports
``scan_in[0]`` and ``scan_in[1]``. Plain flops are swapped for ASAP7 ``SDFH``
scan flops before the outline is sized, so the starting utilization counts
them, and stitched by location after global placement
(``flow/common/scan_swap.tcl``, ``flow/common/scan_stitch.tcl``). A buffer
drives each ``scan_out`` port, since the chain's last flop also feeds its own
logic.
Synchronizer flops stay plain and out of every chain, so no chain ends on a
synchronizer's first stage. An ``SDFH`` flop shifts its inverted input, so a
chain inverts once per flop; the stitch script writes each chain's order and
length. The clock gates take ``scan_en`` on their test enable. In the
``shift`` mode both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk``, spine
     - 3,884
   * - 1
     - ``ring_clk``, spine
     - 137
   * - 2 to 9
     - ``clk``, slices 0 to 7
     - 1,003 each

Chain 0 sets the shift time, about four times a slice chain, because the
specification gives ten scan ports in all.

The spine's chains are stitched again in the clock tree stage, after the
leaf pads and before the hold repair (``flow/common/scan_restitch.tcl``).
Each chain keeps its flops and ports, and its order follows a walk down the
built tree: the flops of one leaf follow each other by place, sibling leaves
follow each other, and of two siblings the one clocked later at FF comes
first, so that a hop between leaves mostly captures no later than it
launches. A hop inside one leaf keeps at least 15 ps of hold at FF, and a
hop between leaves loses 5% of the clock path that the two do not share.


Spare cells
-----------

Both levels carry spare cells for later metal-only changes
(``flow/common/spares.tcl``, sourced in the slice's placement hook and in the
top's fence stage, before detailed placement). A cluster holds twelve cells
in two rows: NAND2x1, NOR2x1, AOI22x1, OAI22x1, XNOR2x1, two INVx1, BUFx2, two
scan flops of the level's own SDFH master, TIELOx1 and TIEHIx1, all in the
level's own threshold flavour. The cells are named ``spare_<cluster>_<cell>``
and placed FIRM, and the resizer is told not to touch them.

Clusters are chosen by a greedy cover of sample points spaced 3.24 um along
every twelfth row wherever cells stand within about 16 um, so that every
cell has a cluster within 30 um (27 um in the choice, for the snap to sites).
At the top the spares stand in the spine and the south block, since the
slices fill both columns. The strip of the spine beside the slices holds no
register, so its clusters leave their two flop sites empty. More clusters are added where the logic is
densest, at least 15 um from any other, until the spares reach 1% of the cell
area.

Every gate input is tied by a tie cell of its own cluster and every gate
output is open. In the slice the spare flops stay on the clock net through
the tree stage, so that the tree builder puts them on the ungated tree with
the flops. At the top they are held off the clock while the tree is built,
so that they do not stretch the ungated register tree, and then take the
register leaf, below the clock pin through buffers alone, whose driver is
nearest (``flow/common/spare_clock.tcl``). A spare flop behind a clock gate
would keep its own state while the gate is shut, which equivalence cannot
decide. Their scan enable comes from
``scan_en``, and they are stitched into the level's chains, so that the shift
test reaches them. The hand-off lists
each spare with its cell and place (``*_spares.csv``).

``scripts/spare_check`` reads a level's database and checks names and
masters, tied inputs, open outputs, FIRM places on sites without overlap,
cluster size, a cluster within 30 um of every cell, and the spares' share of
the cell area between 0.7% and 1.4%, and no spare flop in the strip beside
the slices. Its ``--bad`` run makes five copies (an input untied, an output
connected, a cluster removed, a cell moved away, and at the top a flop put
in the strip), each of which must fail its rule.

Final stage
-----------

Both levels end with a repair on the extracted wires of the routed
database, then route only what the repair changed, with every other wire
held (``flow/common/final_repair.tcl``, ``final_route.tcl``,
``final_route_check.tcl``, ``final_fill.tcl``).

- The repair reads the extraction of the routed level (the cuts given the
  platform's resistance), sets placement estimates for the nets that it
  touches, and runs the level's own repair (``flow/iopmp_slice/eco.tcl``,
  ``flow/iopmp/eco.tcl``): slew and capacitance with 20% margins, setup, then
  the two-call hold repair. Only added or changed cells are legalized.
- The nets to route are those whose pins changed, the nets of every added,
  resized or moved cell, and the untouched nets with M1 or M2 wire over a
  changed cell, whose pins would otherwise lose their access.
- A round routes its nets with every other net held as a fixed net. Each
  held wire starts with an empty path of type ``FIXED``, which the router
  reads as a net that it may not rip up, while it checks every rule between
  its wires and the held ones. The round stops after pass 20, before the
  router's passes (from 23) that rip up nets by their nearness to a marker.
  Every held wire gets its own wire back after the round, and
  the record counts any that the router changed. The router's own check then
  runs in a session of its own, in 40 um windows around the routed wires.
- A routed net in no marker is held in the next round. The nets of each
  marker that touches a routed net, and the nets whose wires touch its box,
  are routed again. Markers between untouched nets alone are left, as in
  every fully routed database, and so are markers of one routed net against
  its own wire, which the router does not report and which make most of the
  check's markers in any routed database.
- At most four rounds run. A round that leaves no fewer markers than the
  round before stops them. Where markers remain, or the router stops a
  round (DRT-1231 on a pin without access), every net is routed again from
  the repaired placement, which is the fallback.
- ``final_route.txt`` in the level's results records the repair's cells and
  nets, each round's nets, router time, held nets that the router changed
  and markers, the method that ran
  (``held``, ``full`` or ``none``), ``nets_rerouted`` and the router's total
  time.

The top holds no rounds and routes every net again after its repair. A held
round there spanned the whole die in every pass, with every held wire loaded
(about 20 minutes a pass and 21 GB), and stopped with DRT-1231 on a pin of a
net it was routing. Because the route of every net can lengthen nets that
the repair had only estimated, both levels then take an ECO on the routed
database (``flow/common/final_eco.tcl``). Slew and capacitance are repaired
on the extracted wires with 10% margins and setup with a 10 ps margin, since
those wires read as sign-off reads them. Only the nets that the ECO changed
are routed again, on the router's incremental route, and a net whose pin
stops the router with DRT-1231 is routed again as well. Where the repair
changes no cell, the routed database is filled unchanged. The slice's views
and GDS come from the ECO's database.
