Interface
=========

Dividend-IOPMP checks every DMA burst of four initiator ports against the
protection entries of the burst's memory domain and answers allow or deny with
a fault code. Software programs the entries and the source-to-domain table over
the register ring. This document gives everything that is seen at the ports and
in the registers. Numbers in it are exact unless marked otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - main clock, 1,067 MHz (period 937 ps); all ``req*`` and ``rsp*`` ports
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``; all ``ring_*`` ports
   * - ``rst_n``
     - in
     - main reset, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - ring reset, asynchronous, active low

Every input is sampled and every output changes at the rising edge of its
clock. Each clock may run at any frequency up to its nominal one, in any ratio
to the other (``clk`` runs at 100 MHz around a change of ``scan_en``, for
example), so the times in this document are given in cycles of the clocks.
Both clocks must run while either reset is asserted. Outside the resets either
clock may be stopped at any point, also with requests buffered, a write holding
the ports or an access between the two clocks, and what needs that clock waits
for it. While ``clk`` is stopped no request is accepted or answered, and a ring
access other than to ``STATUS`` waits for its response. While ``ring_clk`` is
stopped checking goes on, a ring access that the main side has taken is
finished, and only its response waits.

Request ports
-------------

There are four request ports, ``req0_`` to ``req3_``. Each carries a copy of
an AXI4 address channel (AR or AW) of one initiator.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reqN_valid``
     - 1
     - in
     - a request is presented
   * - ``reqN_ready``
     - 1
     - out
     - the port can take a request; driven from a register
   * - ``reqN_addr``
     - 48
     - in
     - byte address (AxADDR)
   * - ``reqN_len``
     - 8
     - in
     - beats minus one (AxLEN)
   * - ``reqN_size``
     - 3
     - in
     - bytes per beat as a power of two (AxSIZE)
   * - ``reqN_burst``
     - 2
     - in
     - burst type (AxBURST): 0 FIXED, 1 INCR, 2 WRAP, 3 reserved
   * - ``reqN_write``
     - 1
     - in
     - 1 for a write burst, 0 for a read burst
   * - ``reqN_source``
     - 8
     - in
     - source ID (AxUSER)
   * - ``reqN_tag``
     - 6
     - in
     - initiator's tag, returned with the response

A request is accepted at a rising edge of ``clk`` at which ``reqN_valid`` and
``reqN_ready`` are both 1. The payload must be stable while ``reqN_valid`` is 1
and ``reqN_ready`` is 0, and ``reqN_valid`` must not fall before acceptance,
as in AXI4. Each port buffers up to two accepted requests until they issue.
``reqN_ready`` is 1 in a cycle exactly when fewer than two of the port's
requests are buffered in that cycle, so a full port does not accept at the edge
at which its oldest request issues, only from the next edge on. The exceptions
are the main reset and the walk after it (see `Resets`_), and the hold of an
entry or ``SOURCE`` write (see `Ordering`_), during which ``reqN_ready`` is 0.

Response ports
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rspN_valid``
     - 1
     - out
     - a response is presented for one cycle; there is no ready
   * - ``rspN_tag``
     - 6
     - out
     - the tag of the request
   * - ``rspN_allow``
     - 1
     - out
     - 1 if the burst may proceed
   * - ``rspN_fault``
     - 3
     - out
     - fault code, 0 when ``rspN_allow`` is 1

Each accepted request receives exactly one response, on the response port with
the same number. Responses on one port leave in the order in which their
requests were accepted. The tag, allow and fault outputs are 0 when
``rspN_valid`` is 0.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

With no other request pending, a request accepted at edge 0 has its response
sampled by the initiator at edge 11 (``rspN_valid`` is 1 in the cycle between
edges 10 and 11). In general the latency is ``STAGES + 7`` edges, against the
specification's bound of ``STAGES + 8``. The block issues one check per cycle,
so with no ring access pending and every port presenting requests it accepts
one request in every cycle once the buffers have filled. Ports are served
round-robin.

Checked range
-------------

Each request is turned into one range of bytes ``[first, last]``. Let ``A`` be
``reqN_addr``, ``S = 2^reqN_size`` and ``B = (reqN_len + 1) * S``.

.. list-table::
   :header-rows: 1

   * - Burst
     - first
     - last
     - illegal when
   * - FIXED
     - ``A`` aligned down to ``S``
     - ``first + S - 1``
     - never
   * - INCR
     - ``A`` aligned down to ``S``
     - ``first + B - 1``
     - ``first[47:12] != last[47:12]`` (release 1.1), or ``first + B - 1``
       exceeds ``2^48 - 1`` (release 1.0)
   * - WRAP
     - ``A`` aligned down to ``B``
     - ``first + B - 1``
     - ``reqN_len`` is not 1, 3, 7 or 15, or ``A`` is not aligned to ``S``
   * - reserved
     - none
     - none
     - always

The start is aligned down to the beat size because a read returns the whole
first beat. An illegal burst is denied with fault code 6 without reading any
entry. The range is compared at 4-byte granularity: ``F = first[47:2]`` and
``L = last[47:2]`` are the first and last granules.

Release 1.1 denies an INCR burst whose bytes lie in two 4 KB pages, because
AXI4 forbids a burst that crosses a 4 KB boundary (AMBA AXI protocol
specification, section "Address structure") and the fabric relies on that rule.
A burst that would pass the top of the address space crosses a page as well, so
release 1.0's end-of-space rule is a case of the new one. FIXED and WRAP bursts
never cross a page, because a wrap block is at most 2 KB and aligned to its
size, and their rules are the same in both releases. Release 1.0 allows an INCR
burst that crosses an inner page boundary, for example two 16-byte beats at
``0xFFFF_FFFF_EFF0``, which release 1.1 denies with code 6. Ports, latency,
throughput and ordering are the same in both releases.

Domains and entries
-------------------

A 256-row table maps each source ID to one of 64 domains. A row holds a valid
bit and a 6-bit domain. A request whose source row is not valid is denied with
fault code 5. Each domain owns 128 entries, numbered 0 to 127 (``32 * STAGES``
in general). Entries of different domains are independent.

Entry format
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Written by
     - Description
   * - 45:0
     - ``addr``
     - software
     - byte address bits 47:2
   * - 47:46
     - ``mode``
     - software
     - 0 OFF, 1 TOR, 2 NA4, 3 NAPOT
   * - 48
     - ``r``
     - software
     - read permission
   * - 49
     - ``w``
     - software
     - write permission
   * - 50
     - ``lock``
     - software
     - lock
   * - 51
     - ``lock_copy``
     - hardware
     - second copy of ``lock``
   * - 52
     - ``nonempty``
     - hardware
     - range-nonempty bit, 1 when ``addr`` of the entry before is below this
       entry's ``addr`` (entry 0 compares with 0)
   * - 62:53
     - reserved
     - hardware
     - 0
   * - 63
     - ``parity``
     - hardware
     - even parity: the XOR of all 64 bits is 0 in a good entry

A write supplies bits 50:0. Hardware sets ``lock_copy`` to ``lock``, computes
``nonempty``, clears bits 62:53 and sets ``parity``. Bits 63:51 of the write
data are ignored. A read returns all 64 stored bits as they are.

Matching
^^^^^^^^

The rules are those of RISC-V PMP at 4-byte granularity, applied to a burst
instead of a single access. Each entry ``i`` with a good parity defines a set
of granules.

.. list-table::
   :header-rows: 1

   * - Mode
     - Granules
   * - OFF
     - none
   * - TOR
     - ``[addr[i-1], addr[i] - 1]`` when ``nonempty`` is 1 (for entry 0,
       ``addr[i-1]`` is 0), else none
   * - NA4
     - ``addr``
   * - NAPOT
     - with ``t`` trailing ones in ``addr``, the aligned block of ``2^(t+1)``
       granules that contains ``addr``; with 45 or 46 trailing ones, every
       granule

Note that a TOR entry takes its base from the ``addr`` field of the entry
before it whatever that entry's mode. An entry overlaps the burst if it
contains any granule of ``[F, L]`` and covers it if it contains all of them.
A TOR entry whose ``nonempty`` bit is 0 overlaps nothing, even when the
address comparisons alone would suggest otherwise.

Result and fault codes
^^^^^^^^^^^^^^^^^^^^^^

The first rule that applies, in this order, gives the response.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
     - Allow
   * - 5
     - unmapped
     - the source row is not valid
     - 0
   * - 6
     - burst
     - the burst is illegal (see `Checked range`_)
     - 0
   * - 4
     - parity
     - any of the domain's 128 entries has a parity error
     - 0
   * - 1
     - no match
     - no entry overlaps the burst
     - 0
   * - 3
     - partial
     - the lowest-numbered overlapping entry does not cover the burst
     - 0
   * - 2
     - permission
     - the lowest-numbered overlapping entry covers the burst and lacks the
       permission of its direction (``w`` for a write, ``r`` for a read)
     - 0
   * - 0
     - none
     - the lowest-numbered overlapping entry covers the burst and has the
       permission
     - 1

Code 7 is never produced. The ``lock`` bit does not affect checking.

Register ring
-------------

The ring station delivers accesses addressed to the block on the ``ring_in_``
port and takes the responses from the ``ring_out_`` port. Both are valid-only,
one cycle of ``ring_clk`` a transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_in_valid``
     - 1
     - in
     - an access is presented for one cycle
   * - ``ring_in_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``ring_in_addr``
     - 16
     - in
     - register address, in 64-bit words
   * - ``ring_in_data``
     - 64
     - in
     - write data
   * - ``ring_out_valid``
     - 1
     - out
     - a response is presented for one cycle
   * - ``ring_out_error``
     - 1
     - out
     - the access failed and changed nothing
   * - ``ring_out_data``
     - 64
     - out
     - read data, 0 for a write or an error

Every access taken by the block receives exactly one response, in order. At
most one access may be outstanding: the station sends the next access only
after the response to the previous one. An access that arrives while one is
outstanding is ignored, gets no response and sets the sticky ``overrun`` bit
of the status register. An access stops being outstanding at the edge at
which its response is presented, so one that arrives at that same edge still
sets ``overrun``. ``ring_out_valid`` and ``ring_out_error`` are 0 and
``ring_out_data`` is 0 when no response is presented.

The response to a ``STATUS`` access, or to an access that the ring side
refuses alone (see `Reset walk`_), is sampled at the next rising edge of
``ring_clk``. Any other access crosses into the ``clk`` domain and back, and
its time depends on the requests at the ports and on the main side's own
steps. Outside the resets, the station samples its response at most 43 cycles
of ``clk`` plus 6 cycles of ``ring_clk`` after the edge at which the access
was sampled, which is 10 cycles of ``ring_clk`` at the nominal clocks. The
longest case is an entry write that changes entry ``i+1``. Each of its three
probes waits behind four requests of the ports, and its two pairs wait for
the buffered requests to issue (see `Ordering`_). A read of ``SOURCE`` takes three cycles of ``clk`` on
the main side, from the cycle in which the main side takes the access to the
edge at which its answer is registered, because the source table is read
through a register for each group of 16 rows before the answer register.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Description
   * - ``0x0000 + 256 * d + i``
     - ``ENTRY[d][i]``
     - read, write
     - entry ``i`` of domain ``d``, ``d`` below 64, ``i`` below 128
   * - ``0x4000 + s``
     - ``SOURCE[s]``
     - read, write
     - source row ``s``: bits 5:0 domain, bit 8 valid, others read as 0 and
       are ignored on writes
   * - ``0x8000``
     - ``STATUS``
     - read, write
     - bit 0 ``ready`` (the main domain is out of reset and the walk has
       ended, as the ring side sees it), bit 1 ``overrun``, bits 63:2 read as
       0; a write with bit 1 at 1 clears ``overrun``, and other written bits
       are ignored

Any other address gives an error response and changes nothing. ``STATUS`` is
answered by the ring side alone, so it can be read at any time outside the
ring reset.

``STATUS.ready`` follows the main domain through a synchronizer on
``ring_clk``. The main side sets its ready flag at the edge at which the walk
ends, one cycle of ``clk`` before the first ``reqN_ready`` of 1, and clears it
at the fourth rising edge of ``clk`` after ``rst_n`` falls. An access sampled
at a rising edge of ``ring_clk`` reads the flag as it stood two edges of
``ring_clk`` earlier, or three when the flag changed just before that edge.
``STATUS.ready`` therefore reads 1 from the third rising edge of ``ring_clk``
after the first ``reqN_ready`` of 1 at the latest. After ``rst_n`` falls it
can still read 1 up to the second rising edge of ``ring_clk`` after the
fourth rising edge of ``clk``, also when a walk ends in the first edges of the
new reset. Both counts are one higher when the synchronizer misses an edge.

Entry writes
^^^^^^^^^^^^

A write to entry ``i`` is refused with an error response, and changes
nothing, when one of these holds:

- entry ``i`` is locked: ``lock`` is 1, or it has a parity error and ``lock``
  or ``lock_copy`` is 1;
- entry ``i+1`` exists and is a locked TOR entry (its base is locked with it);
- entry ``i+1`` exists, has a parity error, and ``lock`` or ``lock_copy`` is 1.

Otherwise entry ``i`` is written as described under `Entry format`_, with
``nonempty`` computed from the stored ``addr`` of entry ``i-1`` and the new
``addr``. If entry ``i+1`` exists and its ``nonempty`` bit changes with the
new ``addr``, hardware flips that bit and the ``parity`` bit of entry ``i+1``
and changes nothing else in it. A parity error in entry ``i+1`` therefore
stays in place. Writes to ``SOURCE`` are never refused.

Ordering
^^^^^^^^

A ring write takes effect for checking at one point, its commit, which lies
between the edge at which the access arrives on ``ring_in`` and the edge at
which its response leaves on ``ring_out``. Every request accepted before the
commit is checked against the old contents, and every request accepted after
it against the new contents, including both entries that an entry write may
change. A refused write has no commit. An entry write that passes the lock
rule, or a ``SOURCE`` write, holds all four ``reqN_ready`` at 0 from shortly
before its commit until just after it, so no request is accepted in between.
The hold lasts at most 16 cycles of ``clk`` plus one for each request that
was already buffered. Reads, ``STATUS`` accesses, refused entry writes and
accesses to other addresses do not hold the ports.

A read of an entry or a source row returns the contents as of a point between
the access and its response, and a check and a read in flight together are free
in order. A read never changes anything.

Two writes never overlap, since only one access is outstanding, so two writes
to one row or one entry take effect in the order in which they were sent.

Reset walk
^^^^^^^^^^

After the main reset ends, the block writes every entry of every domain to 0
with good parity (OFF, no permissions, unlocked, ``nonempty`` 0, which is 0 in
all 64 bits). The main reset itself clears every ``SOURCE`` row to 0 (not
valid). No request is accepted until the walk ends, which takes at most 100
cycles of ``clk`` after the main reset ends. The ring side sees ``rst_n`` in
the same way as the ready flag behind ``STATUS.ready`` (see `Register map`_),
so an access sampled from the third rising edge of ``ring_clk`` after
``rst_n`` falls sees the main reset (the fourth when the synchronizer misses
an edge). A ring access other than to ``STATUS`` that sees the main reset, or
that arrives while ``STATUS.ready`` reads 0, receives an error response and
changes nothing. Such an access can therefore get an error after the walk has
ended, until ``STATUS.ready`` reads 1.

Resets
------

Each reset must be held low for at least six cycles of the slower clock
(60 ns at the nominal clocks) while both clocks run. A ring reset needs four
cycles of each clock to clear both sides of the ring handshake. A main reset
needs two cycles of ``ring_clk`` and one of ``clk``, so that an access that
the ring side sends just before it sees the reset still finds the main side
in reset. Either reset may rise or fall at any time relative to either clock,
and both may be asserted together.

Main reset alone (``rst_n``)
  Edges are counted as rising edges of ``clk`` after ``rst_n`` falls. When
  ``rst_n`` falls too close to the first of them for the synchronizer to take
  it there, every count below is one higher. A request can still be accepted
  at the first three edges, and every ``reqN_ready`` is 0 from the fourth
  until the walk ends. Responses sampled up to the fourth edge are correct
  ones, in order, and ``rspN_valid`` is 0 from the fifth until the walk ends.
  Every other request accepted before the reset, including those accepted at
  the first three edges, gets no response, so the initiators must be reset
  with the block or be idle when ``rst_n`` falls. All entries and source rows
  are cleared. A ring access that is outstanding when ``rst_n`` falls, or that
  the ring side sends to the main side before it sees the reset, receives
  exactly one response. It is the normal one if the main side finished the
  access by the third edge, else an error with data 0. Later accesses are
  answered as given under `Reset walk`_. The ring side keeps its ``overrun``
  bit.

Ring reset alone (``ring_rst_n``)
  The ring side stops, and no response leaves it from the fourth rising edge
  of ``ring_clk`` after ``ring_rst_n`` falls. An access sampled at the first
  two of these edges (the first three when ``ring_rst_n`` falls close to an
  edge) is still taken. If the ring side answers it alone (``STATUS``, or a
  refusal under `Reset walk`_), its response leaves before the fourth edge.
  Any other access taken there gets no response. The main side either
  finishes it in full or does not take it at all. Checking is not interrupted
  and entries and source rows keep their contents. A ring access that the
  main side has taken is finished in full (all its pairs are issued and its
  ordering holds), and its response is discarded. The ``overrun`` bit is
  cleared. After ``ring_rst_n`` rises, ``ring_in_valid`` is ignored at the
  first two rising edges of ``ring_clk``, with no response and no
  ``overrun``. It may be taken at the third and is always taken from the
  fourth. If the main side is still
  finishing the earlier access, the new one waits for it, and its response
  comes later than usual.

Both resets
  The effects of both apply.

When ``rst_n`` rises, the first request can be accepted once the walk ends,
at the earliest in the cycle in which ``reqN_ready`` first reads 1.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - shift enable, 0 in functional operation
   * - ``scan_in``
     - 10
     - in
     - chain inputs: 0 ``clk`` spine, 1 ``ring_clk`` spine, 2 to 9 slices 0 to 7
   * - ``scan_out``
     - 10
     - out
     - chain outputs, in the same order

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Scan is
inserted after synthesis; in the RTL ``scan_out`` is 0.
