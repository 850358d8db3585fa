First make signoff run and the RTL freeze (S4)
==============================================

``make signoff`` ran on a clean clone of the repository, with an empty build
folder and ``RECORD=1``. It builds the slice to GDS, then the slice's views and
the top to GDS, runs ``signoff run`` at each level, and then the project's own
checks (``scripts/signoff.sh``).

The run was started three times. The slice's layout was built in the first
start, at ``0724c80``. Each later start pulled a fix of the top's flow, and
make took the slice's stages as built, since their inputs' content had not
changed. The slice's views and everything of the top were built again each
time.

- At ``cf77a5b`` the top stopped in global routing with ``[ERROR DRT-0073] No
  access point for u_slice_1/check_domain[0] (iopmp_slice)``. The abstract's
  cut-outs gave each pin one track pitch of room, and a wide obstruction on M4
  needs 72 nm to a minimum wire. They now give two pitches.
- At ``14a5307`` the run was stopped by hand before global routing, to rename
  the trunk's nets and to cut the scan ports' functional budget
  (:doc:`top_clock`).
- At ``0636cc6`` the slice's sign-off passed, and the top reached detailed
  routing. The router's first pass ended with 15,776 violations, as in the
  earlier top trial, and the run was stopped.

Slice
-----

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_stages=4 bench_idle_latency_cycles=11 bench_throughput_pct=100 synth_cells=22424
     die_area_um2=16689 core_area_um2=16124 cell_area_um2=2588.7 wire_length_um=1.8347e+05 power_mw=27.307
     period_ns=0.937 setup_slack_ns=0.010303 hold_slack_ns=0.011048 timed_endpoints=6338

The lock check is not applicable in a clone without the locked limits beside
it; in the working checkout it passes. The figures equal those of F3, so the
flow repeats exactly at a pinned thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, S4
   * - die
     - 157.680 x 105.840 um, start 54.01%
   * - setup WNS, SS, extracted
     - +10.3 ps
   * - hold WNS, FF
     - +11.0 ps
   * - mean clock arrival from the ``clk`` pin, SS
     - 227.9 ps with the SDC's BUFx2 on ``clk``, 184.6 ps in the view
   * - clock skew, port skew
     - 20.9 ps, 11.2 ps
   * - clock slew at the flops, TT
     - 42.5 ps (limit 60)
   * - IR drop
     - 0.32% (share 1.0%)
   * - power, workload
     - 27.3 mW
   * - DRC, LVS
     - 0 markers beyond a stock block's, LVS clean
   * - coverage, mutants
     - 100% of lines and branches, 100% and 80% of mutants

Top
---

The top did not reach GDS. The trunk and the padding worked as planned: the
trunk reached the slice pins, and seven BUFx4 pads brought the spine's
registers to the slices' mean arrival.

.. code-block:: text

   [INFO FLW-0943] before padding: spine registers 258.4 ps, slice registers 450.6 ps (184.6 ps inside the slice)
   [INFO FLW-0944] after 7 pad buffers: spine registers 444.0 ps, slice registers 447.4 ps
   [INFO RSZ-0032] Inserted 521 hold buffers.       (global routing)
   [INFO DRT-0199]   Number of violations = 15776.   (first detailed routing pass)

A first detailed routing pass of the earlier trial top, with its DRC report
written, showed where the violations lie: 12,292 of 14,953 within 50 um of the
south edge, and nearly all between x = 140 and 220 um, on M2 (7,813), M3
(4,500) and M4 (1,694). They are end-of-line keep-outs, shorts and spacing
between signal nets and against the M1 rails. There the nets of the 529 south
pins, placed 0.192 um apart over 120 um, dive into the spine's logic, which
global placement packs at 35% around the axis. In that trial the router
stalled near 3,300 violations over its next passes, at about 15 minutes a
pass. The pins now spread over 240 um (0.432 um apart) and the spine's fence
is sized for 25%, 167.8 um wide.

Run T13 took that change to global routing, where repair started from
-192 ps on 1,342 endpoints: the clock gates' test enables and scan flops fed
by ``scan_en``, which the top's flow timed for setup while the slice's flow
did not. T13 was stopped, and the top's flow now times ``scan_en`` for hold
only, as the slice's does. Run T14 then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - T14
   * - setup WNS after the tree's repair (ps)
     -
     - -9.9, 9 clock-gate enables of the port buffers
   * - hold buffers, tree and global routing
     -
     - 4,185 and 564
   * - global routing overflow
     - 0
     - 0
   * - violations after the first detailed pass
     - 15,776
     - 13,769
   * - violations after the second pass
     - 3,547 (the trial top)
     - 3,370

Spreading the pins and the logic took off 13% of the first pass's violations
and 5% of the second's, which is not enough for the router to converge in
the time a run has. The
next step is to read T14's DRC report by location, and to move the spine's
logic clear of the pin rows or bring the pins in on two layers.

Own checks
----------

The scan shift simulation, the hold-buffer and SLVT shares, the channels and
flat timing need the routed top and were not reached in this run. The
four-state start-up check ran in CI at this commit. The slice's scan chain
shifts its pattern on the routed slice and refuses the cut copy
(``make scan-slice``).

RTL freeze
----------

The RTL is frozen as of commit ``b862a33``, the last change to ``rtl/``: the
stage 0 select and the registered last probe step, both called for by the
runs above. Line and branch coverage are 99.5% and 99.4% at the top and 100%
at the slice, above the 90% target, and CI runs coverage at both levels on
every landing. A later RTL change needs a reason from a report, a review or a
failing test.

Second make signoff run (S5, T21)
---------------------------------

``RECORD=1 make signoff`` ran again on a clean clone at ``1517fba``, with an
empty build folder. The slice (S5) was built to GDS in 26 minutes and its
``signoff run`` gave the same verdict and figures as S4:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=22424 ... cell_area_um2=2588.7 ... setup_slack_ns=0.010303 hold_slack_ns=0.011048

The top (T21) was built from synthesis to detailed routing in two hours.
Its router passes (9,211, 1,883, 1,344, 51, 1, 1, 0) equal T18's, and its
routed database is byte for byte T18's ``5_route.odb`` (the same SHA-1).
Its final stage then ran the ECO of that commit, whose first router pass
equalled T19's (9,391 markers). In the second pass the kernel killed it:

.. code-block:: text

   Command terminated by signal 9
   Elapsed time: 31:40.21[h:]min:sec. CPU time: user 13104.51 sys 574.58 (719%). Peak memory: 24700488KB.
   FAIL top, see build/signoff-logs/top.log

Another top's ECO router was running beside it with about 24 GB of its own,
on a machine with 47 GB. Two routers of the top must not run at once. The
run therefore gave no top GDS, no top sign-off and none of the own checks.
Since the route is reproduced exactly, T20 (the final stage of ``5477ec4``
on the same routed database) stands for what the present flow gives; its
sign-off and own checks are in :doc:`top_route`. A complete ``make signoff``
run of the present commit is still to be made.

Third make signoff run (S6, T22)
--------------------------------

``RECORD=1 make signoff`` ran on a clean clone at ``9aae1bc`` with an empty
build folder and an empty home, after the post-freeze changes of
:doc:`top_closure`. It took 137 minutes and stopped in the top's final stage.

The slice (S6) was built to GDS again and passed sign-off with the figures
of S4 and S5. Only its power moved, with the activity of the changed top
bench:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=22424 ... cell_area_um2=2588.7 ... power_mw=28.129 ... setup_slack_ns=0.010303 hold_slack_ns=0.011048

The top was built from synthesis to detailed routing in 75 minutes. Its
routed database equals U9's ``5_2_route.odb`` byte for byte (``cmp``), so the
route of U9 stands for it: setup -52.5 ps in the flow's extracted report. The
final stage's repair then changed 153 cells and left 315 nets to route with
the other wires kept, and its router stopped in the third pass:

.. code-block:: text

   [INFO FLW-0972] the repair added or changed 153 cells and removed 0
   [INFO FLW-0974] 315 nets to route after the repair, the rest keep their wires
   [ERROR DRT-1231] Pin u_source_table/g_row\[104\].row\[5\]$_DFF_P_/SE does not have access point
   Elapsed time: 38:42.60[h:]min:sec. CPU time: user 16045.61 sys 680.75 (720%). Peak memory: 26633400KB.
   FAIL top, see build/signoff-logs/top.log

The scan enable net was not changed by the repair, and its wire was kept; a
cell resized beside the flop most likely left the pin's access points under
kept wires. The ECO stage now stops with FLW-0976 and asks for
``ECO_ROUTE_ALL=1``, which clears every wire ahead of the incremental global
route as T20 did. The run gave no top GDS, no top sign-off and none of the
own checks. T22 is the final stage of the same routed database in the working
build with ``ECO_ROUTE_ALL=1`` (:doc:`top_closure`).

Fourth make signoff run (S7, T23)
---------------------------------

``RECORD=1 make signoff`` ran on a clean clone at ``b6e6f9e`` with an empty
build folder and an empty home, after the source decode, the slice budgets
and the final stage's neighbours of :doc:`top_closure`. It took 3 hours and
42 minutes at 8 threads: the slice to GDS in 25 minutes, the top to GDS in 2
hours 19 minutes, the top's sign-off in 36 minutes and the own checks in 16.

The top's final stage extracted +16.7 ps of setup, so the pending row of the
top's setup would have stood over nothing, which the sign-off command fails.
Commit ``92955e1`` removes that row and changes nothing else, and the clone
was moved to it before the top's sign-off step began. No input of the flow
changed, so the stages built at ``b6e6f9e`` are those of ``92955e1``. The
slice's sign-off ran at ``b6e6f9e``.

Both levels passed sign-off:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=22424 ... cell_area_um2=2611.1 ... power_mw=28.147 ... setup_slack_ns=0.012836 hold_slack_ns=0.010112
   SIGNOFF PASS iopmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=17435 die_area_um2=1.9081e+05 ... cell_area_um2=4307.6 wire_length_um=6.0339e+05
     power_mw=232.67 period_ns=0.937 setup_slack_ns=0.016656 hold_slack_ns=0.006776 timed_endpoints=20326

The top's worst setup path runs from ``u_slice_6`` to ``u_merge/probe_data[15]``
(+16.7 ps) and its worst hold path from ``g_pair[0].u_broadcast/entry_data[14]``
into ``u_slice_1`` (+6.8 ps at FF). Routing, DRC, LVS, IR drop, clocks,
electrical limits, equivalence, gate-level simulation, coverage and mutants
passed at both levels, and the levels check passed. The lock check is not
applicable in a clone without the locked limits beside it.

The own checks passed except flat timing. The scan shift simulation shifted
every chain of both levels and refused the cut chain, ``scripts/xcheck``
passed and refused its bad case, ``scripts/cell_checks`` passed (hold buffers
7.90% of the top's cell area, 3.90% of the slice's and 4.58% flat, SLVT 0%,
channels 10.8 um, the slice's start 54.00%) and refused its bad cases, and
``make formal`` passed. ``scripts/flat_timing`` met setup (+12.9 ps) and hold
(+8.0 ps at FF) across both levels, met every output and scan budget in all
eight contexts, and failed with 26 misses:

.. code-block:: text

   func SS: clk reaches 8 of 12105 sinks later than 595 ps, latest 614.9 ps at u_slice_1/g_stage[2].u_stage/u_sram/u_ram/clk
   func SS: clk arrival spreads 137.0 ps over both levels, over 100 ps, from 478.0 ps at g_port[3].u_port_buffer/second_payload[74]$_DFF_P_/CLK to 614.9 ps at u_slice_1/g_stage[2].u_stage/u_sram/u_ram/clk
   func SS: clk arrival spreads 103.2 ps inside u_slice_0, over 80 ps
   func FF: u_slice_1/entry_data[14] gives earliest 26.5 ps against the slice's budget of 30.0 ps, 3.5 ps over

The same clock misses stand in the ``shift`` mode. Every one of them is the
stage 2 SRAM of each slice, clocked 613.6 ps against 518.7 to 539.0 ps at the
slice's other three SRAMs. The slice's clock script hangs each SRAM on the
ungated tree net nearest to it and then pads an early SRAM with branch
buffers. In S7 the nearest net to the stage 2 SRAM was a leaf behind the
seven delay buffers that the tree builder had added to the ungated register
branch:

.. code-block:: text

   [INFO FLW-0971] g_stage\[2\].u_stage/u_sram/u_ram clocked from clknet_1_1__leaf_clk_regs
   [INFO FLW-0972] g_stage[2].u_stage/u_sram/u_ram/clk at 336.3 ps, flops' median 241.9 ps

Nothing in the script brings a late SRAM earlier, and the slice's own
sign-off does not judge the SRAM clock pins, so the miss showed only in flat
timing. The script now takes the nearest net whose driver is clocked at
least 40 ps before the flops' median, and a clock tree trial on S7's placed
slice put the four SRAMs at 251.6, 237.3, 254.0 and 259.5 ps against a median
of 243.2 ps, with 816 hold buffers after the tree against S7's 1,291.

The early input misses are pair 0's ``entry_data[14]`` at slices 0 and 1
(29.0 and 26.5 ps). The slice repairs hold at its inputs to 15 ps from its
30 ps budget, so its timing view lets an input change earlier than the
budget, and the top's final stage repaired hold to only 10 ps, with
``u_slice_1/entry_data[14]`` as its last endpoint. The final stage now
repairs hold to 20 ps.

Against T22, the output budgets now hold in every context: ``result_entry``
is needed by 167.5 ps at ``u_slice_6`` against the slice's 160 ps, the other
results by 341.3 ps against 309 ps, and the top needs the results held only
until -10.6 ps at FF, against the slice's 40 ps. In ``shift`` mode ``scan_in`` arrives by 5,504.5 ps
against 6,000 ps and ``scan_out`` is needed by 4,561.8 ps against 3,972 ps.
The script judges the clock targets at SS only. At FF the spread across both
levels is 153.9 ps, of which the stage 2 SRAMs make up 71 ps (82.7 ps
without them).

The hand-off views were built from this run in the clone (``make handoff``,
all 33), and the pin plan and flat timing excerpt are generated from it. The
fixes above rebuild both levels, so the next run is a full ``make signoff``
again.

The slice with the new clock script (S8)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slice was built again to GDS at ``e33f334`` in the working build (not a
clean clone), with the clock script of ``87662af``. The tree step clocked the
four SRAMs at 251.6, 237.3, 254.0 and 259.5 ps against a median of 243.2 ps,
as in the trial, and put in 816 hold buffers against S7's 1,291. The router
ended with 0 markers. ``signoff run --only parasitics,slack,clocks,electrical``
on it passed, with setup +0.5 ps (stage 3's SRAM read into ``lanes[2]``) and
hold +7.3 ps. The clock arrivals inside the slice alone, extracted at SS with
the SDC's driver on ``clk``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - S7
     - S8
   * - 1,003 flops, earliest to latest
     - 233.6 to 262.2 ps
     - 234.6 to 264.3 ps
   * - SRAM clock pins, stages 0 to 3
     - 252.9, 241.8, 337.2, 260.8 ps
     - 252.5, 229.4, 242.6, 264.8 ps
   * - spread over every sink (limit 80 ps)
     - 103.7 ps
     - 35.3 ps

The setup margin of S8 is 12.3 ps less than S7's, because stage 3's SRAM is
now the latest sink and launches its read 16 ps after the median. The top
was not built on S8, so its flat figures are still to be measured.

Fifth make signoff run (S9, T24)
--------------------------------

``RECORD=1 make signoff`` ran on a clean clone at ``66fe3c0`` with an empty
build folder and an empty home. Two changes since T23 entered it. The slice's
clock script now hangs each SRAM on a tree net driven at least 60 ps before
the flops' median (40 ps in S8), and ``scripts/flat_timing`` judges the clock
targets at FF as well as at SS. The run took 4 hours and 10 minutes at 8 threads: the slice to
GDS in 23 minutes, the top to GDS in 2 hours 58 minutes, the top's sign-off
in 32 minutes and the own checks in 14.

Slice
^^^^^

The tree step clocked the SRAMs of stages 2 and 3 from an earlier net than in
S8, and its estimate put all four within 6 ps before and 9 ps after the
flops' median:

.. code-block:: text

   [INFO FLW-0971] g_stage\[2\].u_stage/u_sram/u_ram clocked from delaynet_1_clk
   [INFO FLW-0971] g_stage\[3\].u_stage/u_sram/u_ram clocked from delaynet_1_clk
   [INFO FLW-0972] g_stage[0].u_stage/u_sram/u_ram/clk at 251.6 ps, flops' median 243.2 ps
   [INFO FLW-0972] g_stage[1].u_stage/u_sram/u_ram/clk at 237.3 ps, flops' median 243.2 ps
   [INFO FLW-0972] g_stage[2].u_stage/u_sram/u_ram/clk at 238.1 ps, flops' median 243.2 ps
   [INFO FLW-0972] g_stage[3].u_stage/u_sram/u_ram/clk at 242.4 ps, flops' median 243.2 ps

The tree step put in 729 hold buffers (S8 816, S7 1,291), global routing 43
more, and the router ended with 0 markers. The slice passed sign-off:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=22424 die_area_um2=16689 core_area_um2=16124 cell_area_um2=2564.2 ...
     power_mw=28.132 period_ns=0.937 setup_slack_ns=0.013194 hold_slack_ns=0.007757

Setup came back from S8's +0.5 ps to +13.2 ps. The clock arrivals inside the
slice alone, extracted at SS with the SDC's driver on ``clk``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - S8
     - S9
   * - 1,003 flops, earliest to latest
     - 234.6 to 264.3 ps
     - 233.9 to 265.9 ps
   * - SRAM clock pins, stages 0 to 3
     - 252.5, 229.4, 242.6, 264.8 ps
     - 252.0, 232.9, 218.4, 243.8 ps
   * - spread over every sink (limit 80 ps)
     - 35.3 ps
     - 47.5 ps

Top
^^^

The top (T24) reached GDS in 2 hours 58 minutes. The tree step put in 4,413
hold buffers and global routing 181, and global routing ended at +7.5 ps of
setup after repair. The router ended with 0 markers, and the final stage
started from +19.1 ps of setup and +10.3 ps of hold. Its hold repair to 20 ps
then put in 1,543 hold buffers, most of them on the spine's own scan and
port-buffer paths, which already stood above 10 ps. The route that kept the
untouched wires stopped after 55 minutes on a pin beside the repair, and make
ran the stage again with every wire cleared, as the rule provides:

.. code-block:: text

   [INFO FLW-0972] the repair added or changed 1581 cells and removed 0
   [INFO FLW-0978] wires of 14635 nets on 12877 cells beside the changed ones cleared
   [ERROR DRT-1231] Pin u_source_table/g_row\[62\].row\[5\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0976] the router stopped on a pin without an access point beside the repair, so the stage runs again with ECO_ROUTE_ALL=1
   [INFO FLW-0977] wires of 28472 nets cleared, every net is routed again from its guides

The second route ended with 0 markers in 53 minutes. The top passed
sign-off:

.. code-block:: text

   SIGNOFF PASS iopmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=17435 die_area_um2=1.9081e+05 core_area_um2=1.889e+05 cell_area_um2=4418.5
     wire_length_um=6.0364e+05 power_mw=232.71 period_ns=0.937 setup_slack_ns=0.021423 hold_slack_ns=0.017696

The worst setup path runs from ``u_slice_7/result_entry[61]`` to
``u_merge/probe_data[61]`` (+21.4 ps) and the worst hold path from
``req2_source[5]`` into the port buffer (+17.7 ps at FF). IR drop is 1.51%
against the top's 2.0%, clock slew 36.8 ps, mutants 27 of 30 and 19 of 20,
line and branch coverage 99.5% and 99.4%. DRC, LVS, routing, equivalence and
gate-level simulation passed, and the levels check passed.

Own checks
^^^^^^^^^^

Every chain of both levels shifted its pattern and the cut chain was refused.
``scripts/xcheck`` passed and refused its bad case, ``make formal`` passed,
and ``scripts/flat_timing`` passed with 0 misses and refused its bad case.
Flat timing across both levels, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - T23
     - T24
   * - setup, func SS
     - 0 ps
     - +12.9 ps
     - +33.8 ps
   * - hold, FF
     - 0 ps
     - +8.0 ps
     - +7.8 ps
   * - largest insertion delay, SS
     - 595 ps
     - 614.9 ps
     - 541.6 ps
   * - spread over both levels, SS and FF
     - 100 ps
     - 137.0 and 153.9 ps
     - 77.2 and 57.9 ps
   * - spread across the slices, SS
     - 100 ps
     - 117.1 ps
     - 58.9 ps
   * - spread inside a slice, SS and FF
     - 80 ps
     - 103.4 and 90.2 ps
     - 47.5 and 21.3 ps
   * - slice input budgets, latest at SS and earliest at FF
     - margin of 0 ps
     - +73.1 and -3.5 ps
     - +20.0 and +10.8 ps
   * - slice output budgets, SS and FF
     - margin of 0 ps
     - met
     - +3.2 and +21.6 ps

The clock figures meet the limits at both corners and in both modes, and the
aims of 90 ps over both levels and 72 ps inside a slice. The largest insertion
delay stands 6.6 ps above the aim of 535 ps.

``scripts/cell_checks`` failed on one item and refused its bad cases:

.. code-block:: text

   top_hold_buffers=6137
   top_hold_area_pct=10.13
   flat_hold_area_pct=3.60
   FAIL top_hold: hold buffers take 10.13% of the cell area, the limit is under 10%

The slice's hold buffers take 2.19% of its cell area (772 buffers), and SLVT
is 0% at every level. The final stage's 1,543 buffers make the difference to
T23's 7.90%. A hold margin of 20 ps is needed only at the slice inputs, where
the slice's 30 ps early budget lies 15 ps above what its view asks, and not on
the spine's own paths, which sign-off times against the 8 ps uncertainty. The
final stage now repairs hold to 10 ps, with an extra 10 ps of hold uncertainty
on the slices' clock pins during the repair only. A timer session on T24's
routed top showed the uncertainty on ``u_slice_*/clk`` lowering the hold slack
of ``u_slice_1/entry_data[14]`` and ``u_slice_3/check_valid`` by exactly 10 ps
and leaving a port buffer's flop unchanged, and the slack returning once it
was unset.

Release runs
^^^^^^^^^^^^

``signoff run --release`` ran in the clone at ``66fe3c0`` on the databases of
this run, for both levels, each into a folder of its own. Both passed their
release bars:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iopmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, since the locked limits do not
stand beside it; ``signoff lock`` passes in the working checkout. The slice's
draw left control mutants 90, 96, 103, 104 and 105 alive (15 of 20 caught,
14 needed): ``result_valid`` and ``result_entry_valid`` stuck at 1, stage 0's
check flag stuck at 1, stage 3's row enable on for every slot, and
``result_valid`` reset to 1. They were not examined one by one in this run,
and each still needs a test or a proof that no port shows it.

The design is not signed off: the top's hold-buffer share is the one project
check that failed. Release 1.0 waits for a clean run in which every check
passes, so these release runs are not the release.

The final stage with the slice-input hold margin (T24E)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The final stage of ``82b0970`` ran as a trial on a copy of T24's routed
database, outside a clean run. Its repair found no hold path under its
margins and changed 38 cells for slew and setup:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0972] the repair added or changed 38 cells and removed 0
   [INFO FLW-0974] 1231 nets to route after the repair, the rest keep their wires
   [ERROR DRT-1231] Pin u_merge/g_slice\[1\].permits\[0\]$_DFF_P_/SE does not have access point

The route that kept the untouched wires stopped after 38 minutes on a scan
enable pin beside the repair, as in T22 and T24. The trial was run without
make's rule, so the second route with every wire cleared was not run, and the
trial has no routed result. ``scripts/cell_checks`` on T24's routed database
before its final stage counts 4,594 hold buffers, 7.78% of the top's cell
area (``--top-db 5_route.odb``). Since the new final stage adds no hold
buffer there, the next clean run should stay near that share. The kept-wire
route has now stopped on a scan pin in three of four final stages, and its
cause is not yet found. A repeat of T24E's repair, stopped before routing,
printed the failing pin's place: the flop stands 28 um from the nearest
changed cell, it is no neighbour of one, and its scan enable net (44 pins)
kept its wire. Widening the clearing around the changed cells would
therefore not have reached it. The router must have torn up that kept net
while it mended violations nearby, and then found no access point on the
pin.

Sixth make signoff run (S10, T25) and release 1.0
-------------------------------------------------

``RECORD=1 make signoff`` ran on a clean clone at ``62a823a`` with an empty
build folder and an empty home. One change to the layout since T24 entered
it: the top's final stage repairs hold to 10 ps, with 10 ps of extra hold
uncertainty on the slices' clock pins during the repair only. The run took
4 hours and 33 minutes at 8 threads: the slice to GDS in 28 minutes,
the top to GDS in 3 hours, the top's sign-off in 43 minutes and the own
checks in 16.

Slice
^^^^^

The slice's flow is unchanged since S9, and S10 repeated it exactly: 729 hold
buffers at the tree step, 43 at global routing, 0 router markers, and the
same sign-off figures.

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=22424 die_area_um2=16689 core_area_um2=16124 cell_area_um2=2564.2 ...
     power_mw=28.132 period_ns=0.937 setup_slack_ns=0.013194 hold_slack_ns=0.007757

Top
^^^

Up to its final stage the top repeated T24: 4,413 hold buffers at the tree
step, 181 at global routing, and 0 router markers. The final stage started
from +19.1 ps of setup and +10.3 ps of hold, found no hold path under its
margins, and changed 38 cells for slew and for its setup margin:

.. code-block:: text

   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 14 nets.
   [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0972] the repair added or changed 38 cells and removed 0
   [INFO FLW-0974] 1231 nets to route after the repair, the rest keep their wires
   [ERROR DRT-1231] Pin u_merge/g_slice\[1\].permits\[0\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0976] the router stopped on a pin without an access point beside the repair, so the stage runs again with ECO_ROUTE_ALL=1
   [INFO FLW-0977] wires of 28472 nets cleared, every net is routed again from its guides

The route that kept the untouched wires stopped after 27 minutes on the same
scan enable pin as in T24E, and make routed every net again, which ended with
0 markers in 59 minutes. The top passed sign-off:

.. code-block:: text

   SIGNOFF PASS iopmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=17435 die_area_um2=1.9081e+05 core_area_um2=1.889e+05 cell_area_um2=4306
     wire_length_um=6.0295e+05 power_mw=232.68 period_ns=0.937 setup_slack_ns=0.033763 hold_slack_ns=0.010206

The worst setup path runs from ``u_arbiter/issue_slot_source[0]`` to the
enable of a source table row's clock gate (+33.8 ps), and the worst hold path
along the source table's scan chain (+10.2 ps at FF). IR drop is 1.51%
against the top's 2.0%, clock slew 36.0 ps, mutants 27 of 30 and 19 of 20,
line and branch coverage 99.5% and 99.4%. DRC, LVS, routing, equivalence,
gate-level simulation and the levels check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - T24
     - T25
   * - setup, SS
     - +21.4 ps
     - +33.8 ps
   * - hold, FF
     - +17.7 ps
     - +10.2 ps
   * - cell area
     - 4,418.5 um2
     - 4,306.0 um2
   * - placed cells
     - 29,370
     - 27,827
   * - hold buffers, share of cell area
     - 6,137, 10.13%
     - 4,594, 7.78%
   * - power at the workload
     - 232.71 mW
     - 232.68 mW

The final stage's setup repair took the top from +19.1 to +33.8 ps by
changing the threshold voltage of eight cells on the probe path into
``u_merge/probe_data``, which had set T24's worst path.

Own checks
^^^^^^^^^^

Every chain of both levels shifted its pattern and the cut chain was refused.
``scripts/xcheck`` passed and refused its bad case, ``make formal`` passed,
``scripts/cell_checks`` passed and refused its bad cases, and
``scripts/flat_timing`` passed with 0 misses and refused its bad case:

.. code-block:: text

   top_hold_buffers=4594
   top_hold_area_pct=7.78
   flat_hold_area_pct=3.16
   cell checks passed
   flat_timing: PASS, 0 misses
   flat_timing: bad case refused, on the clock of u_slice_2, on the setup into u_slice_7 and on its check_valid budget
   make signoff: every level and every own check passed

Flat timing across both levels, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - T24
     - T25
   * - setup, func SS
     - 0 ps
     - +33.8 ps
     - +33.8 ps
   * - hold, FF
     - 0 ps
     - +7.8 ps
     - +7.8 ps
   * - largest insertion delay, SS
     - 595 ps
     - 541.6 ps
     - 543.3 ps
   * - spread over both levels, SS and FF
     - 100 ps
     - 77.2 and 57.9 ps
     - 79.0 and 57.6 ps
   * - spread across the slices, SS
     - 100 ps
     - 58.9 ps
     - 58.9 ps
   * - spread inside a slice, SS and FF
     - 80 ps
     - 47.5 and 21.3 ps
     - 47.5 and 21.3 ps
   * - slice input budgets, latest at SS and earliest at FF
     - margin of 0 ps
     - +20.0 and +10.8 ps
     - +16.5 and +12.2 ps
   * - slice output budgets, SS and FF
     - margin of 0 ps
     - +3.2 and +21.6 ps
     - +14.7 and +21.5 ps

The worst flat hold path, +7.8 ps at FF, ends at an SRAM address pin inside
``u_slice_1`` and is the slice's own. The largest insertion delay stands
8.3 ps above the aim of 535 ps and 51.7 ps under the limit.

The kept-wire route's log shows where it stops. Its pin access step covered
399 unique instances, as the first route's did, and the first two passes of
search and repair left 2,501 and then 967 markers, mostly M1 and M2 spacing.
The stop came 37 seconds into the third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 967.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 967 violations.
   [ERROR DRT-1231] Pin u_merge/g_slice\[1\].permits\[0\]$_DFF_P_/SE does not have access point

A read of T25's routed database before the final stage found a preferred
access point on every one of its 84,702 signal pins, the failing one
included. This suggests that the router loses the access point of a pin on a
kept net when a later pass tears that net up. It was read from the log and
the database only, and no route was run to test it, so the cause is still
open.

Release runs and hand-off
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --release`` ran in the clone at ``62a823a`` on the databases of
this run, for both levels, each into a folder of its own, and both passed
their release bars:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iopmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, since the locked limits do not
stand beside it; ``signoff lock`` passes in the working checkout. ``make
handoff`` then built all 34 files of its list from this run in 6 minutes: 15
views of each level, the three flat timing files and the pin plan. The top's
timing views put the mean insertion delay at the spine's registers at
476.4 ps (slow), 280.7 ps (fast) and 352.1 ps (typical), against 475.7, 280.3
and 351.6 ps in T24. The pin plan is unchanged from T24's.

Every check of this run passed, so ``62a823a`` is release 1.0. The open
items that remain are not sign-off items: the kept-wire route's stop, which
costs an hour of run time, and the slice's draw at release, which counts only
the top-level testbench.
