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
check flags to the slice's ``result_valid``. The pulse only loads registers
that the next real check loads again, so no port changes and no test can catch
it. The formal proof below shows this.

Proof of survivor 109
---------------------

The full top is too large for a model checker, so the proof is split at the
slice boundary into three parts, each a property of the RTL at ``636bef9``.
``formal/prove.sh OUT`` builds the mutant slice from
``formal/slice_mutant.patch`` and runs the parts with SymbiYosys. Clock gates
are turned into enable flops on ``clk`` by ``formal/ungate.py`` first.

.. list-table::
   :header-rows: 1

   * - Part
     - Claim
     - Engine
     - Result
   * - slice (``iopmp_slice_miter``), control layer
     - slot kinds, check flags and slot fields of the design and the mutant
       agree where a real slot needs them, and the mutant's extra flag is at
       stage position k exactly k edges after the last cycle of reset
     - smtbmc z3, induction depth 3
     - PASS, under 1 s
   * - slice, entry layer
     - SRAM writes (enable, row, data) agree, the read data that a slot uses
       agrees, and ``result_entry`` agrees in every cycle
     - smtbmc z3, induction depth 3
     - PASS, 22 s
   * - slice, result layer
     - every stage result that a real check uses agrees, so the result bus
       agrees whenever the design's ``result_valid`` is 1
     - abc pdr
     - PASS, 65 s
   * - merge (``iopmp_merge_miter``)
     - with slice 5's results differing as the slice part allows, every
       response port, ``probe_valid`` and ``probe_data`` agree in every cycle
     - smtbmc z3, induction depth 2
     - PASS, under 1 s
   * - spine (``iopmp_spine_check``), the whole top
     - no slot reaches a slice while its reset is asserted, a check slot has no
       entry operation, every entry write slot follows a read slot of the same
       index by one cycle, and a check without a spine fault reaches the merge
       in the cycle in which all eight slices raise ``result_valid`` (an
       output that the top leaves open)
     - abc pdr
     - PASS, 10 s

At the slice ports the mutant differs from the design in two ways only.
``result_valid`` has one extra pulse, in the fifth cycle after the slice's
reset falls, and the result bus (head, carry, lanes, parity, tail) may differ
while the design's ``result_valid`` is 0. The top leaves ``result_valid``
open, and the merge loads the result bus under its own check flag. The slice
part assumes the first three spine rules at the slice inputs, the merge part
assumes the last, and the spine part proves all four on the design's top with
every request, ring and reset input free. In ``iopmp.sv`` the slices' result buses are read
by the merge alone, and the merge's outputs go only to the response ports and
to the sequencer. So both tops agree outside slice 5 and the merge as long as
the merge's outputs agree, which the merge part shows. This last step is read
from the RTL and is not checked by a tool.

The SRAMs are replaced by a model whose read returns any value, except that
the two copies of a stage get one value when they read the same row in the
same cycle. Its output holds while it is not enabled, as in the project's
model of the macro, and is any value after a write. This is sound because the
rows start equal and the entry layer proves that every write agrees. The
ring node's outputs into the main clock domain are cut free in the spine part,
which removes the ring clock from the proof.

The proof assumes the following:

- ``scan_en`` is 0, as the specification requires outside scan shift.
- Both designs start from one power-up state, SRAM contents included, and are
  compared from the first cycle of the main reset. The mutation changes only
  what a reset edge loads, so the two are alike until then.
- The ASAP7 clock gate passes its enable, sampled while the clock is low, to
  the next rising edge.

One case is not covered. If the broadcast register that drives the slice
reset powers up at 1 while the reset synchronizer has not yet asserted the
main reset, which can last for at most the first two cycles, slice 5 is reset
while the spine rules do not hold yet. A slot left in the spine at power-up
could then write an SRAM row differently in the two designs. The reset walk
writes every row before any check or entry read, but the walk is not part of
the proof. From a start of zeros, as in the sign-off command's own
equivalence proofs, this case cannot arise.

Each check was seen to fail once on a bad input, made in a copy of the file
named (at ``14966e7``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the reset value of 1 moved to stage 1's check flag (slice, control layer)
     - counterexample at step 1
   * - the merge part without the alignment from the spine (depth 6)
     - counterexample at step 2, a check's merged results differ
   * - a delay line one stage short (spine part)
     - counterexample at step 79, after the reset walk
   * - the sequencer issuing both slots of a pair as writes (spine part)
     - counterexample at step 84, at the write rule
   * - ``ungate.py`` on the top before the ring node is cut
     - error, a flop on ``ring_clk``

z3's induction on the result layer was stopped undecided after 30 minutes,
and abc pdr decides it. The whole of ``formal/prove.sh`` takes 120 s on two
threads. No test was added to the bench, because no legal stimulus shows the
mutant. ``make formal`` runs the proof, and ``make signoff`` runs it among the
project's own checks. It passed again, in 2 minutes, on the RTL of ``ae91811``, which
broadcasts faulted checks to the slices too. The sign-off draw of that RTL's
predecessor ``14966e7`` numbers the same mutant 110. The sign-off command's draw still lists 109 as a survivor, because its
own check does not replace it.
