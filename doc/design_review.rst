Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was changed before the RTL was written. A second reading of the
plan against the requirements added S1 and S2. The last column names the
testbench run (``+test=...``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write at 0x1000_0004, size 5, len 1 ends at 0x1000_003F, but the
       unaligned sum gives 0x1000_0043 and faults as partial. A WRAP burst at
       0x8000_1030 (len 3, size 4) was checked from its address upward, so the
       bytes below it went unchecked. 0xFFFF_FFFF_FFFC with size 3 and len 0
       faulted at the top of the space.
     - high
     - The requests carry AxBURST. The range starts at the address aligned
       down to the beat size, INCR ends at that plus the burst length, WRAP
       covers its wrap block and FIXED one beat. The end-of-space fault comes
       from the aligned sum's carry.
     - ``directed``, ``random``, ``lanes``
   * - R2
     - The source table rows are clock-gated by their write enables and use
       synchronous reset, so a row that is not written gets no clock during
       reset. After ``rst_n`` alone a source keeps its old domain.
     - high
     - The reset is ORed into the enable of every row's clock gate.
     - ``reset_main``, ``reset_both``; gate-level runs from random and
       all-ones starts
   * - R3
     - After a ring write both toggles are 1. ``rst_n`` alone clears the
       acknowledge toggle, the main side sees a new request and repeats the
       write. ``ring_rst_n`` alone clears the request toggle and starts an
       access nobody sent.
     - high
     - Each reset is synchronized into both domains. The ring reset clears
       both toggles, and the acknowledge passes three synchronizer stages
       against two on the ring reset. The main reset clears neither toggle.
       The main side answers an access that its reset cuts short, or one that
       arrives during it, with an error and zero data, an access finished
       before the reset keeps its held answer, and the ring side waits for
       the acknowledge through the reset. The main reset synchronizer has
       three stages. The main logic takes its reset from the third and the
       request ports' ready registers from the second. Each reset's minimum length
       covers both clocks' synchronizers and the handshake.
     - ``reset_main``, ``reset_ring``, ``reset_both`` (ring responses counted
       against accesses); a main reset swept in quarter cycles of
       ``ring_clk`` over an entry write and over a source write, and a port
       check at every main reset under saturated traffic, in ``reset_main``
   * - R4
     - SRAM read (240 ps derated), NAPOT mask, masked 46-bit compare, cover
       and mode select, and the four-lane priority with the carried result
       come to 16 to 20 levels against about 600 ps.
     - high
     - Each stage registers only raw lane results. The lane priority and the
       carried result are resolved in the next cycle, beside the next stage's
       compare. Stage 3's raw lanes are resolved in the spine merge.
     - run S3: placed slow-corner timing of the slice, worst path per stage
       from +121 to +140 ps
   * - R5
     - Issue register to output, the 256-row table read and 400 um of spine
       wire to pair 3 come to about 975 ps against 937 ps.
     - medium
     - The broadcast registers, one copy per pair, sit in the south block
       beside the table and range unit. The next cycle carries the haul to
       the slice input registers.
     - runs T9 and T10: placed top timing, 459 ps to pair 3's slice inputs
       against the 600 ps budget; run T25's flat timing, +103.3 ps of setup
       into the slices at SS, with the latest input at 613.5 ps against the
       630 ps budget
   * - R6
     - Entry 15 holds 0x2000 and entry 16 is TOR at 0x2000 (empty). A 32-byte
       burst at 0x1FF0 gives entry 16 the same comparison bits as a burst
       that contains a real range, so it faults as partial instead of
       matching entry 17.
     - medium
     - Each entry carries a range-nonempty bit kept by hardware. A write to
       entry ``i`` sets the bits of ``i`` and ``i+1`` and rewrites entry
       ``i+1``'s row under the same port hold when its bit changes.
     - ``directed`` (inside a row, across stages and slices), ``ordering``
   * - R7
     - A walk slot has no read before it, so three lanes of every row got
       undefined data at power-up, possibly a valid read-write NAPOT entry.
     - medium
     - A fill select puts the slot's cleared entry into all four lanes.
     - ``reset_main``; gate-level runs from random and all-ones SRAM
       contents
   * - R8
     - A locked entry takes an upset that clears its lock bit. A ring write
       then passes the lock test and stores a new entry with good parity.
     - medium
     - A second lock copy. An entry with a parity error counts as locked if
       either copy is set.
     - ``ordering`` (upset through the SRAM model, then a refused write)
   * - S1
     - Entry 5 is a locked TOR entry above an OFF entry 4. An upset turns
       entry 5's mode to OFF, so a write to entry 4 passes the lock rule.
       Entry 5's range-nonempty bit changes and the rewrite regenerates its
       parity, hiding the error and dropping the locked denial.
     - high
     - Entry ``i+1`` with a parity error and either lock copy set counts as
       locked TOR. When hardware changes only the range-nonempty bit, it
       flips the stored parity bit with it, so an existing error stays.
     - ``ordering``
   * - S2
     - ``ring_rst_n`` reaches the main side after the first pair of an entry
       write has issued. Clearing the sequencer leaves entry ``i+1``'s
       range-nonempty bit stale; letting it run on acknowledges after the
       clear, and the next access takes the old completion.
     - medium
     - A ring reset never aborts an access that the main side has captured.
       It finishes all its pairs, its acknowledge is discarded, and the main
       side takes no new request until then.
     - ``reset_ring`` (a reset in every ring cycle of an entry write)

Release 1.1
-----------

The change of release 1.1 (the 4 KB page rule, made as an ECO on release
1.0's routed top) was read against the requirements, the plan and release
1.0 as built by a reviewer who had no part in it. Each finding below changed
the ECO's plan before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.0's top is the route in which every net was laid again
       after the kept-wire route stopped. A fix of that stop in the base
       final stage would let the kept-wire route finish, so the rebuilt top
       would differ from the GDS that integration holds.
     - high
     - The base final stage stays as released. The route fix is in the
       ECO's own route only.
     - run S11/T26: the base top's ``record`` check; runs T26Q and T27Q:
       the frozen check against that start; run T27: databases equal to
       T26's, GDS equal apart from its date fields
   * - E2
     - A route goal set from the patch alone misses by about 2.6 times,
       because the router reworks neighbours' wires (T18: 537 nets laid,
       1,406 changed).
     - medium
     - Every untouched net is held as special wiring while the changed nets
       are routed, and the goal allows for the changed nets and for the held
       neighbours that the router's check sends to a further round.
     - run T26Q: ``nets_rerouted`` (25) against its goal (30)
   * - E3
     - A copy of the changed registers' cones duplicates the source table
       read, and a 36-bit page compare after the adder adds three or four
       gate levels to the path into the delay line's fault bits.
     - high
     - The crossing is taken from the adder's propagate bits 12 to 14 and
       its carry into bit 12. The netlist change is cut at the range unit's
       output, and only the new gates are sized, with every other cell held.
     - run T26Q: setup at SS and hold at FF, with the worst paths through
       the new gates in flat timing, one corner a session
   * - E4
     - The clean run with the ECO in series comes near the length of a
       working day, and one stop of the kept-wire route costs half an hour
       to an hour more.
     - medium
     - The ECO starts as soon as the base top's GDS exists, beside the base
       top's sign-off, and its route never falls back to a full route.
     - run S12, T27 and T27Q, the clean ``make signoff`` with the ECO: 4 h
       53 min, times by step in its record
   * - E5
     - Release 1.0 already allows a burst that ends on a page's last byte
       and gives fault 6 at the top of the space, so most directed cases
       pass on both releases.
     - low
     - Only the cases that cross an inner page must fail on release 1.0. A
       case near the top of the space that crosses an inner page
       (0xFFFF_FFFF_EFF0, two 16-byte beats) is added.
     - ``page``, run on both releases' RTL

Release 2.0 (area and power recovery on a new base carrying the page rule in
its RTL) was read against the requirements, the plan with its release 2.0
section, and releases 1.0 and 1.1 as built, by a reviewer who had no part in
it. Each finding below changed the plan before the work began. Runs named in
the last column are in the run table; where the run that closes a finding has
not been made yet, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Each SRAM's view gives 3.0 mW at full load, and the slice's limits
       added 3 mW more to each SRAM, so 24.0 of a slice's 28.13 mW was SRAM
       and its standard cells drew at most 4.1 mW. A slice power goal on the
       total would have needed 42% of the cell power, and threshold swaps
       save nothing at TT.
     - high
     - The limits take the SRAM's power from its view alone. The goals are
       on cell power (``power_mw - macro_power_mw``) at each level, at most
       90% of the baseline, and no threshold swap is used for power.
     - run S13 (the baseline slice, 3.809 mW of cells); the top's baseline
       T28; the goals are judged in the clean run of release 2.0, not made
       yet
   * - N2
     - The ECO's rounds routed the whole growing set again from one DEF,
       about 0.03 markers a net a round, so a final stage of the size of
       T25's (about 130 nets) would rarely reach a clean round, and with no
       fallback ``make signoff`` would end without GDS.
     - high
     - Rounds are incremental (a clean routed net is held next round, only
       nets in markers are routed again), at most four, with the route of
       every net as the recorded fallback. Held nets are fixed wires that
       the router checks every rule against.
     - run S21: rounds with special wiring left 45 and 63 markers, and the
       fallback ran and was recorded (``final_route.txt``). Run S25, with
       the held nets as fixed wires: three rounds of 298, 12 and 2 nets
       ended with no marker between nets, 304 nets rerouted, no held net
       changed, and the repair's setup slack kept. The top's stage at this
       method is not yet run to the end
   * - N3
     - A hop inside one leaf keeps about 19 ps of hold at FF against the
       15 ps margin, a hop between leaves loses 5% of its non-common clock
       path, and a restitch after the hold repair leaves that repair's
       buffers on the old hops.
     - high
     - The chains are stitched again inside the clock tree stage, after the
       leaf pads and before the hold repair, along the built tree, sibling
       leaves next to each other and the later first.
     - runs T28, T29, T30: hops under the margin before the repair fell
       from 2,375 to 125 of 4,178
   * - N4
     - The hold repair takes the one cell with the best delay for its area
       for every fix of a call, so with delay cells allowed every fix would
       be an HB4xp67, 469 um2 for T27's 4,594 fixes.
     - medium
     - Delay cells alone for the paths that need more than one buffer (the
       margin lowered by BUFx2's FF delay, 16 ps), then BUFx2 alone at
       15 ps, and delay cells barred again before any slew or capacitance
       repair.
     - runs T29, T30: 311 HB4xp67 and 452 BUFx2 at global route against
       T28's 4,449 BUFx2
   * - N5
     - A spare flop with a tied clock stops the chain stitching, and a plain
       spare flop taken up later would sit outside every chain.
     - medium
     - Spare flops are scan flops clocked from the nearest leaf and
       stitched into the chains. Spares are physical cells of the layout,
       absent from the RTL and the synthesized netlist.
     - ``scripts/spare_check`` and its four bad copies in CI on the placed
       slice and in ``make signoff`` at both levels; S21's final database
       passes (1.005%), T32 passes at global route (1.305%); the spare
       flops' clock is open (T32: clocked from the root during the tree
       stage, they deepened the ungated tree)
   * - N6
     - A block power target of 218 mW needed the spine's own power to fall
       to 6.8 mW, which the plan did not state.
     - low
     - Superseded by N1, with a cell power goal at each level.
     - as N1
