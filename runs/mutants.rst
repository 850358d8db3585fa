Mutants (M1, M2)
================

``signoff run signoff/iopmp.toml --only mutants`` and the same for
``signoff/iopmp_slice.toml`` draw 30 mutants over all modules and 20 more in
control logic, and need 26 and 14 caught. Both levels use the top-level
testbench, the slice as ``dut.u_slice_0`` to ``u_slice_7``.

M1, with the first ten runs (``e4d5e31``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 486 s
           fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)

and 19 of 30 at the slice. Most survivors sat in ``iopmp_lane``: a bit of the
NAPOT mask network or of the log-depth compare networks in one lane of one
stage of one slice. Random traffic rarely puts a burst exactly at a region's
boundary, and never with one address bit flipped against one particular
entry. Others were a bit of the write merge in slice 6 stage 1, a reserved bit
of the probe result bus, a bit of the ring write data, and the clock-gate
enable of source row 168.

Two runs were added. ``lanes`` places every entry position in an address
block of its own and, for TOR, NAPOT and NA4 entries, sends bursts just inside
and outside each end, across each end, and at the entry's address with each
bit flipped in turn. It then steps every entry through every NAPOT size by
pairs of SRAM upsets through the bench's upset package, which keep parity
good and cost a few cycles against about 100 for a ring write. ``tables`` maps
all 256 sources, checks from each, and writes and reads back every entry
position with random data and upset reserved bits.

M2 (``30898e5``):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - top
     - 26 of 30
     - 19 of 20
   * - slice
     - 30 of 30
     - 16 of 20

The bench's twelve runs take 18.0 s together. The top's four survivors are
listed with the reason that no legal stimulus shows them.

- The source row 168 enable inverted: the row still loads the written value
  one cycle late, and the port hold keeps every check at least two cycles
  behind a source write.
- ``u_ring_main.discard`` stuck at 0: it matters only if an access finishes
  after a ring reset has ended. Over ten reset runs no access took more than
  37 cycles of ``clk`` and the shortest ring reset seen by the main side was
  63 cycles, so the sequencer always finishes while the reset is held.
- An SRAM enable stuck at 1: idle reads that nothing uses.
- A bit of the ring node's held write data stuck at 1 one ring cycle after
  the request: the main side has captured the payload by then.

The control-logic survivors change only power: extra SRAM reads, and
``result_valid`` or a stage's check flag stuck at 1.

After the stage 0 select and the registered last probe step (``b862a33``), the
top's draw caught 26 of 30 and 18 of 20 in control logic, and the slice's 30
of 30 and 16 of 20. The four survivors over all modules are the four above. In
control logic, survivor 94 holds a stage's SRAM read enable on for checks, an
extra read that changes only power. Survivor 109 resets stage 0's check flag
in slice 5 to 1 instead of 0. The flag is then 1 while the reset is asserted
and until the first edge after it, and the pulse moves down the later stages'
check flags to the slice's ``result_valid``. Reading the RTL, these flags
enable only SRAM reads (no write), the clock gates of the stages' result
registers, and the clock gate of the merge's result registers. Each of these
registers is loaded again by the next real check in the cycle that the check
passes, and the spine reads the merge registers only under its own check flag
from the delay line, which the reset clears. The pulse has left the slice
before the reset walk, which admits no check, has ended. The mutant therefore
changes no port by this reading, which no proof has confirmed, so it stays
listed as an open weakness of the bench.
