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

Slice port bench
----------------

At ``e027cb8`` the slice's draw caught 30 of 30 mutants over all modules and
15 of 20 in control logic. Four of the five control survivors changed only
``result_valid`` or ``result_entry_valid``, which the top leaves open:

- 90, ``result_entry_valid`` stuck at 1
- 103, ``result_valid`` stuck at 1
- 104, stage 0's check flag (``g_stage[0].u_stage.u_slot.out_check``) stuck at 1
- 105, ``result_valid`` reset to 1

The slice is handed to chip integration as a hard macro, so its ports have a
testbench of their own, ``tb/iopmp_slice_tb.sv``, listed in
``signoff/iopmp_slice.toml`` as an extra bench. The sign-off command counts it
for coverage and mutants only. It drives the slice through its own input
registers, as the broadcast registers do, with the slots that the spine
issues: a fill of every row after each reset, read and write pairs as the
sequencer issues them (with the second pair that flips ``nonempty`` of the
next entry), probes, checks in consecutive cycles, and parity errors set
through the upset package while no slot is in flight. Slots driven while reset
is asserted must be dropped. The bench keeps its own copy of the stored rows.
After every edge it compares ``result_valid`` and ``result_entry_valid``
against the slots due, also while reset is asserted. It compares the result
bus of every check and ``result_entry`` of every read slot whose row is known.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges
     - Result buses compared
     - Entries compared
     - Resets
     - Time
   * - ``+test=directed``
     - 7,362
     - 5,440
     - 661
     - 1
     - 0.03 s
   * - ``+test=random +seed=1``
     - 30,496
     - 11,027
     - 8,296
     - 1
     - 0.13 s
   * - ``+test=random +seed=2``
     - 30,150
     - 10,758
     - 8,359
     - 1
     - 0.14 s
   * - ``+test=reset +seed=3``
     - 3,727
     - 811
     - 494
     - 12
     - 0.02 s

The directed run puts each of the 16 positions through NA4, NAPOT of several
sizes and of the whole space, TOR on an entry of every mode and with
``nonempty`` at 0, OFF and locked entries, and checks both ends of each range
in both directions. It also resolves the lowest overlapping entry across all
16 positions, issues pairs back to back on one row with a check and probes
right behind them, and sets and clears a parity error in every position. The
reset run asserts reset 12 times for 65 to 80 cycles. Half of them fall on a
random edge of the traffic, where they can cut an entry write between its read
and write slots, and the others are followed by a fill, a check, a probe or an
idle slot in the first cycle after reset.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 289 s
           note: survivor 96 (control): rtl/iopmp_stage.sv:75: 'slot_op == OP_READ' stuck at 1, in the logic of g_stage[3].u_stage.row_enable

.. list-table::
   :header-rows: 1

   * - Draw
     - Top-level bench alone
     - With the slice bench
   * - all modules
     - 30 of 30
     - 30 of 30
   * - control logic
     - 15 of 20
     - 19 of 20

Mutants 90, 103 and 105 fail every run at the first edge, while reset is
asserted. Mutant 104 fails every run in the fourth cycle after the first reset
ends, with no check due. Survivor 96 enables stage 3's SRAM for a read on an
idle slot whose index names stage 3. The extra read changes only the SRAM's
output, which every slot that uses it has loaded by a read of its own, so no
port is expected to show it, and the bench has no test for it.

The bench was seen to fail on these bad inputs, each made in a copy outside
the repository:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - expected latency one edge late
     - every run, ``result_valid is 1, expected 0``
   * - mutants 90, 103, 104 and 105 written into a copy of ``rtl/``
     - every run, on ``result_entry_valid`` or ``result_valid``
   * - stage 0's check flag reset to 1 (survivor 109 of the top's draw)
     - every run, ``result_valid is 1, expected 0`` in the fourth cycle after reset
   * - lane overlap not masked by a parity error
     - every run, on ``result_carry`` or ``result_lanes``
   * - lanes resolved highest first in the carry
     - every run, on ``result_carry``

The first versions drove the slice inputs straight from the bench. Inputs
changed on the falling edge reached the input register's clock gates a cycle
late, and with inputs changed after the rising edge Verilator left some nets
of the mutant runs' flattened slice unevaluated. The bench's input registers
avoid both.

Where the interface document leaves a bit open, the bench does not compare
it: the result bus and ``result_entry`` while their valid is 0, ``cover`` and
``permit`` of the carry when no entry overlaps, ``cover``, ``permit`` and
``tor`` of an entry with a parity error, ``overlap`` and ``cover`` of a TOR head
with ``nonempty`` at 1, ``cover`` of an OFF head, and every ``overlap`` and
``cover`` of a check with ``F`` above ``L``. A TOR entry whose ``nonempty`` is 1
while the entry before it has an equal or higher ``addr`` reports an overlap,
where the interface document's range is empty. The sequencer never stores
that state, and the bench avoids it too: it sets one parity error at most in
an entry and issues no check between the two pairs of one entry write.

Proof of survivor 96
--------------------

Control mutant 96 of the slice draw sets the term ``slot_op == OP_READ`` of
``row_enable`` to 1 in ``g_stage[3]`` (``iopmp_stage.sv`` line 75). Stage 3's
SRAM is then also read on an idle slot whose held ``slot_index`` names
stage 3. The data of such a read is used by nothing. The stage results load
only under the check flag, a probe takes the row only for an OP_READ slot, and
the write slot of a read-modify-write pair follows its read slot directly.

``formal/slice_mutant96.patch`` makes the mutant copy, with the term written
as ``(INDEX == 3 || slot_op == OP_READ) && slot_target``, and
``formal/iopmp_slice_miter96.sv`` compares it with the design in three layers,
as for survivor 109. ``formal/prove.sh OUT`` runs these parts after the
existing ones. Each is a property of the RTL at ``62a823a``.

.. list-table::
   :header-rows: 1

   * - Part
     - Claim
     - Engine
     - Result
     - Time
   * - slice (``iopmp_slice_miter96``), control layer
     - every slot register, ``result_valid``, ``result_entry_valid`` and
       ``scan_out`` agree in every cycle, a check slot has no entry operation,
       and a write slot has its read slot one position ahead
     - smtbmc z3, induction depth 3
     - PASS
     - 6 s
   * - slice, entry layer
     - SRAM writes (enable, row, data) agree, the read data that a check or
       probe uses agrees, and slot entries and ``result_entry`` agree in every
       cycle
     - smtbmc z3, induction depth 3
     - PASS
     - 53 s
   * - slice, result layer
     - every stage result register agrees in every cycle, so the result bus
       agrees whether ``result_valid`` is 1 or not
     - abc pdr
     - PASS
     - 65 s

.. code-block:: text

   SBY  0:25:02 [.../slice96_control/slice96_control] DONE (PASS, rc=0)
   SBY  0:25:59 [.../slice96_entries/slice96_entries] DONE (PASS, rc=0)
   SBY  0:27:08 [.../slice96_results/slice96_results] DONE (PASS, rc=0)

Every slice output therefore agrees with the design's in every cycle, so the
rest of the top sees no difference, and no merge part is needed. The whole of
``formal/prove.sh`` now takes 4 min 23 s on two threads. z3's induction also
proves the result layer, but it took 12 min at depth 3 and 10 min at depth 1,
so pdr is used there.

The slice part assumes the same spine rules as the 109 part: no slot while the
slice reset is asserted, no entry operation in a check slot, and every entry
write slot one cycle after a read slot of the same index. The spine part of
``formal/prove.sh`` already proves these on the whole top. Further assumptions
are as follows:

- ``scan_en`` is 0. With the clock gates open in scan shift, stage 3's result
  registers would take the idle read's data.
- Both copies power up in one state, every slot, stage result, output
  register, SRAM output and SRAM row included, and start in reset. The
  sign-off command's own proofs start from zeros, which meets this.
- The SRAM model returns any value to the mutant's idle read, which is
  stricter than the macro, whose read returns the row that it holds.

The power-up case left open for survivor 109 is open here too. Until the main
reset reaches the slice, the spine rules are not proved, and a write slot left
from power-up without its read could merge the mutant's idle read into a row.
The reset walk rewrites every row with fill slots, which use no read data, but
the walk is not part of the proof.

Each check was seen to fail on a bad input, made in a copy in the build
folder. All runs used depth 12, except the pdr run.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a claim that stage 3's SRAM enable agrees (control layer, mutant
       unchanged)
     - counterexample at step 0, an idle slot naming stage 3 enables the
       mutant's SRAM alone
   * - the 109 mutant in place of 96 (control layer)
     - counterexample at step 1, stage 0's check flag
   * - the mutant copy also taking a probe entry on an idle slot naming stage 3
       (entry layer)
     - counterexample at step 1, ``result_entry``
   * - the mutant copy also loading stage 3's results on an idle slot naming
       stage 3 (result layer, pdr)
     - counterexample at step 1, stage 3's head while ``result_valid`` is 0
   * - the write-follows-read assumption and its pipeline claim removed, with
       the mutant and with a copy reading on idle slots of stage 2 instead
       (entry layer)
     - counterexample at step 2, stage 0's write data

In the last case the write merges a row that the SRAM model left free after a
write at power-up, not the idle read's data. With the assumptions unchanged,
a cover run reached (at step 7) a stage 3 write pair and a probe result after
an idle read of the mutant that followed the reset, so the assumptions do not
exclude that case. No test was added to the bench, because no legal stimulus
shows the mutant. The sign-off draw still lists 96 as a survivor, because its
own check does not replace it.

After the main reset repair
---------------------------

The interface document now allows either clock at any frequency up to its
nominal one, in any ratio, and the bench runs clk slow against ``ring_clk``
in two stretches: 37 ns in ``registers`` (entry writes whose data sets and
clears every stored bit, read back) and 33 ns in ``reset_ring`` (a ring reset
of six clk cycles while the main side finishes an entry write, then a read of
that entry). Two of the four survivors above are caught there, each applied
by hand to a copy of the RTL:

.. code-block:: text

   held write data bit 21 stuck at 1 (registers):
   BENCH FAIL ring  read 0e00 data 0000000000000000: expected error 0 data 001d555555555555, seen error 0 data 801d555555755555
   discard stuck at 0 (reset_ring, seed 5):
   BENCH FAIL ring  read 2c01 data 0000000000000000 after a ring reset cut off the write before it: expected data 0011c000180003ff, seen error 0 data 0000000000000000

The sign-off command's draw on that bench catches 28 of 30 over all modules
and 18 of 20 in control logic at the top. The survivors are the source row
enable and the idle SRAM enable over all modules, and survivors 94 and 110 in
control logic, for the reasons given above. Coverage with these stretches
runs in CI. Gate-level runs of the top with them have not run, because the
top has no final netlist yet (see the run table).
