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
