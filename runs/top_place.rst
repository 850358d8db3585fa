Top placement on the slice abstract (T1 to T10)
===============================================

The top was synthesized with the slice as a macro from its abstract (LEF, and
Liberty written one corner a session from the placed slice), floorplanned at
364.176 x 522.720 um with west slices mirrored, channels of 10.8 um and the
south block below pair 0, and placed (``make place-top``). Each run changed
one cause found in the previous run's worst paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS slow
     - Worst path or failure
   * - T1
     - first run
     - -170.6 ps
     - ``scan_en`` to the slices, unbuffered across the die; then a pair 3
       broadcast register pulled up the spine (-58.1 ps)
   * - T2
     - region fence on the spine logic, without a group
     - -54.2 ps
     - merge logic spread over the die: the placer ignored the region
   * - T3
     - narrower region, still without a group
     - -235.8 ps
     - the region still ignored
   * - T4
     - region with a group
     - DPL-0036
     - 289 buffers added by repair could not be legalized
   * - T5
     - new buffers join the group
     - DPL-0008
     - three cells outside the region
   * - T6
     - region lifted after global placement
     - -387.1 ps
     - unbuffered ``scan_en`` and reset wires; slices 24 nm off the core
   * - T7
     - setup repair after placement
     - 
     - stopped to fix the slice positions
   * - T8
     - slices snapped to the M4 track phase
     - +12.7 ps
     - ``u_ring_main/access_addr`` to ``u_sequencer/walk_row``
   * - T9
     - repeaters every 100 um up the spine
     - +14.5 ps
     - the same path
   * - T10
     - slice reset registered once per pair (``1d351a4``)
     - +19.9 ps
     - the same path

The region keeps the table read, the range unit and the broadcast registers
together in the south block during global placement, which is what review
finding R5 needs. It is lifted before legalization because the legalizer
refused repair buffers beside it. With repeaters the haul to pair 3's slice
inputs takes 459 ps at the slow corner against the 600 ps input budget; pair
0 takes 245 ps. In T9 the shared main reset reached pair 3's slices at 700 ps,
over the budget, so the RTL change of T10 gives each pair its own registered
reset beside its broadcast registers.

T10's report:

.. code-block:: text

   [INFO FLW-0932] 28618 cells of 3485.7 um2, 133145.0 um2 of macros, 72.5% of the core
   [INFO FLW-0933] threshold flavours: LVT 58.6%, RVT 41.4%, SLVT 0.0% of cells
   [INFO FLW-0930] slow: setup WNS 19.9 ps, TNS 0.0 ps, hold WNS 13.1 ps (ideal clocks)
   [INFO FLW-0930] fast: setup WNS 386.2 ps, TNS 0.0 ps, hold WNS -2.8 ps (ideal clocks)
   [INFO FLW-0931] registers            19.9 ps  u_ring_main/access_addr[3]$_DFFE_PP_/QN -> u_sequencer/walk_row[4]$_SDFFE_PP0P_/D

The worst path is the sequencer's decode of the captured ring address into
its row counter. It was -123 ps before repair and may need a register after
the clock tree. The top's own check flags ``scan_out[2..9]`` as unconstrained
endpoints in the functional mode because the slice ties its ``scan_out`` low
until scan is stitched, so the abstract has no arc to it. Clocks were ideal,
so hold was not judged.
