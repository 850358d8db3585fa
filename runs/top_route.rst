Routing the top (T15, T16)
==========================

Runs T13 and T14 (:doc:`make_signoff`) stalled in the top's detailed routing
with thousands of violations near the south edge. T15 and T16 found the cause
in the placement of the spine's logic and in the pin plan, and T16 routed.
Both ran in the working checkout on the slice of S4, at 14 threads. T16 then
went through the top's first full sign-off run and the first flat timing run.

Cause
-----

The fence of the south block was 167.8 um wide, but global placement packs a
fence to the platform's target density of 0.60, not to the fence's size. In
T14's global routing database the spine's cells covered an 80 um strip about
the spine's axis, and after the tree and hold repair most 10 um squares of it
held 50 to 89 um2 of cells. That strip is where the router's first pass left
82% of its markers in the earlier trial. Cell area per 10 um square, the
south block's first 10 um row, x from 80 um:

.. code-block:: text

   T14  8  14  46  65  70  43  55  67  73  81  87  83  76  31  12   5   4
   T15  2   4  25  27  28  30  28  28  29  31  30  30  26  28  32  26  23

Fix in T15
----------

``PLACE_DENSITY`` at the top went from 0.60 to 0.30, just above the 0.298 that
the placer suggests for 90% use of the fence. The cells then spread over the
whole fence at 20 to 37% per square.

T15 brought a second fault to light. At global routing the scan output of
slice 7 missed its functional budget by 202.5 ps:

.. code-block:: text

   452.6  785.5 v u_slice_7/scan_out (iopmp_slice)
   112.7  898.2 v output512/Y (BUFx16f_ASAP7_75t_L)
   196.1 1094.3 v wire4112/Y (BUFx16f_ASAP7_75t_L)
   ...
   172.7 1480.9 v wire4109/Y (BUFx16f_ASAP7_75t_L)
                -202.5   slack (VIOLATED)

Its port stood at the east end of the pin row, 114 um east of the axis, and
its repeaters were legalized into the channels between the slices, up to the
core's east edge (``wire7885`` at x = 362.7 um). The wire then had to cross the
slices. 121 cells stood above the south block outside the spine, against 66
in T14.

Fix in T16
----------

The fabric's ports keep their order but are split about the axis, and the
clock, both resets, the scan enable and the scan ports stand between the
halves. The global routing report now also applies the stage's own layer
settings, which it had left out. The nets to the slices' scan pins then climb
the spine, and 89 cells stand outside it, most of them merge repeaters
within 10 um of its edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global routing, SS
     - T14
     - T15
     - T16
   * - setup WNS
     - see :doc:`make_signoff`
     - -202.5 ps (``scan_out[9]``)
     - -21.3 ps (slice 6 result to merge)
   * - setup TNS
     -
     - -664.6 ps
     - -439.3 ps
   * - hold WNS, FF
     -
     - 4.8 ps
     - 8.6 ps
   * - cells, area
     - 28,125 in the spine
     - 34,699, 4,498.7 um2
     - 34,555, 4,484.6 um2
   * - hold buffers (tree, global routing)
     - 4,185, 564
     - 3,565, 663
     - 3,570, 523
   * - first detailed routing pass
     - 13,769
     - not run
     - 8,779
   * - second pass
     - 3,370
     - not run
     - 1,825

The slice's own first two passes left 9,375 and 1,521 markers before it
routed clean, so T16 was left to route on. It routed clean in 30 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8779.
   [INFO DRT-0199]   Number of violations = 1825.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:38:26, elapsed time = 00:29:45, memory = 10685.68 (MB), peak = 14676.81 (MB)

Sign-off of T16
---------------

``signoff run signoff/iopmp.toml`` on T16's GDS, with the slice's passing run
of S4 beside it, ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ring_in_data[51], ...
   FAIL  crossings    fail unlisted/func: 200 crossings with no [[crossing]] entry: u_ring_main.ack_toggle (clk) to u_ring_node.u_ack_sync.stage[0] (ring_clk), ...
   FAIL  electrical   fail slew/func/SS: 6 pins over; worst g_pair[0].u_broadcast/_188_/Y 0.3854 ns (at most 0.32), ...
   FAIL  slack        fail setup/func/SS: -0.043632 ns (at least 0), u_slice_6/result_entry[15] to u_merge/probe_data[15]$_DFF_P_/D; 12 of 9722 endpoints miss, by 0.1725 ns in all
   FAIL  drc          fail rule/V1.S.3: 86 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (195.73, 21.58) in iopmp, ...
   ERROR record       error run: runs/signoff.csv has no row for iopmp: run once with --record, and commit it

LVS, routing, the grid, IR drop (1.463%, against the top's share of 2.0%),
equivalence, gate-level simulation, coverage, mutants, clocks and the levels
check passed. The causes and fixes:

- The interface ignores bits 63:51 of the ring's write data, so they are
  listed as unread inputs with that reason.
- The ring handshake's toggles and ready flag enter two-flop synchronizers,
  and its held payloads are taken on the synchronized toggle. They are now
  listed as a synchroniser crossing and two qualified ones.
- The six inverters that broke the 320 ps slew limit are INVx1 cells of pair
  0's broadcast copy, each driving the two slices' ``entry_data`` or
  ``reset`` pins over about 120 um. The setup miss is the probe path from
  slices 6 and 7 down the spine into the merge's probe registers, five BUFx10
  repeaters at 83 to 105 ps a stage, most of the wire on M3. Both go to an ECO
  stage on the routed database (``flow/iopmp/eco.tcl``), which repairs slew,
  setup and hold from the extracted wires and routes again.
- The 86 V1.S.3 markers lie in the south block. M2 follow-pin rails cleared
  the same marker in the slice, so the top's grid now has them too.

Flat timing of T16
------------------

``scripts/flat_timing`` read the top's and the slice's final netlists and
SPEFs from the two sign-off runs (each slice's by ``-path``):

.. list-table::
   :header-rows: 1

   * - Figure, flat
     - SS
     - FF
   * - setup WNS, func
     - -20.6 ps, 9 endpoints, ``u_merge/probe_data[15]``
     - +252.1 ps
   * - hold WNS
     - +25.5 ps
     - +9.7 ps
   * - hold into the slices, out of the slices
     - +124.2 ps, +101.3 ps
     - +18.9 ps, +82.7 ps
   * - insertion delay, largest (limit 595 ps)
     - 539.1 ps
     - 358.9 ps
   * - spread of ``clk`` over every sink (limit 100 ps)
     - 87.6 ps
     - 96.0 ps
   * - spread inside one slice (limit 80 ps)
     - 54.0 ps
     - 34.2 ps

Only the setup miss fails. The flat figure is 23 ps better than the
top-level run's, which times each slice by its Liberty view.

ECO trial on T16
----------------

``flow/iopmp/eco.tcl`` was first run on a copy of T16's routed database, by
the final stage's own step (``do-6_1_fill``) with the script as its hook.
From the flow's extraction it found setup at -43.6 ps and hold at +6.9 ps:

.. code-block:: text

   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0038] Inserted 28 buffers in 25 nets.
   [INFO RSZ-0094] Found 67 endpoints with setup violations.
       final |       0 |      91 |        0 |      2 |     0 |    +0.0% |   15.019 | ...
   [INFO RSZ-0032] Inserted 16 hold buffers.

The first trial kept the wires of the untouched nets and gave the router
fresh global routes for all of them. Its first pass still had 707,518
markers at 40%, and it was stopped. The script now clears every signal and
clock wire and routes anew from the guides. The second trial routed clean
(9,051, 1,655 and 1,190 markers after the first three passes, then 0) in
44 minutes at 8 threads beside other runs. It then stopped at the
filler step, because the final stage's environment has no filler list. The
script now fills with the masters that the routed database used.

T18: M2 rails and the ECO in the flow
-------------------------------------

T18 built the top at ``dd9be78`` from its floorplan to GDS in a second
checkout, on the same slice, with the M2 follow-pin rails in the grid and
the ECO in the final stage.

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - setup WNS
     - setup TNS
     - hold WNS, FF
     - router markers by pass
   * - global routing
     - -9.4 ps
     - -16.2 ps
     - +8.3 ps
     - 
   * - detailed routing
     - -41.4 ps
     - -665.7 ps
     - +4.4 ps
     - 9,211, 1,883, 1,344 ... 0 in 38 minutes
   * - ECO, before its routing
     - +9.9 ps
     -
     - +10.0 ps
     -
   * - ECO, routed again
     - -209.4 ps
     -
     - +7.6 ps
     - 9,524, 1,812 ... 32, 2, 2, 0

The M2 rails cost the global router 2.6% of its capacity and left no
overflow. The ECO found 51 slew violations (21 buffers in 23 nets), 127 setup
endpoints (170 cells resized, one cloned) and 27 hold endpoints (23 hold
buffers), cleared the wires of 28,195 nets and routed them again. Its result
was far worse than its repair:

.. code-block:: text

   13.5   42.2  164.3 1295.7 ^ u_merge/wire1023/Y (BUFx10_ASAP7_75t_L)
   27.6  536.1  198.1 1131.5 ^ u_merge/wire8424/Y (HB1xp67_ASAP7_75t_L)

``repair_design`` had put an HB1xp67 delay cell on a spine repeater, because
the final stage loads none of the flow's barred cells. The flow's list is
now passed to the ECO. Run again on T18's routed database with that list,
the repair reached +15.0 ps before routing (120 setup endpoints, 192 cells
resized, four cloned, 23 hold buffers).

Three stray copies of T18's final stage were started in the same folder by
mistake. They stopped within a minute, reading a SPEF that the others were
still writing. The fourth copy read it whole (its slack before repair equals
the route report's, -41.4 ps) and went on. It wrote the database and GDS
above, but part of its stage log was lost; the driver's log kept all of it.

Sign-off of T18
^^^^^^^^^^^^^^^

``signoff run signoff/iopmp.toml --record`` on T18's GDS gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  electrical   fail capacitance/func/SS: 2 pins over; worst u_merge/wire8424/Y 27.56 fF (at most 23.04), ...
                      fail slew/func/SS: 5 pins over; worst u_merge/wire1023/A 0.577 ns (at most 0.32), ...
   OPEN  slack        fail setup/func/SS: -0.20939 ns (at least 0), u_slice_6/result_valid to u_merge/u_result_gate/u_icg/ENA; 94 of 9722 endpoints miss
   FAIL  lvs          fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 1.503 um, ...
   FAIL  routing      fail rules/Min_Area/M2: 21967 in .../routing/violations.txt ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          fail rule/V1.M2.EN.2: 20322 of 'enclosure of V1 by M2 on one side : 5nm' ...
                      fail rule/M3.S.6: 2293 ..., fail rule/M2.S.6: 320 ..., fail rule/M4.S.2: 2 ...
                      fail rule/V1.S.3: 8 of 'Min. corner-to-corner spacing between two V1 instances ...'
   SIGNOFF FAIL iopmp (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record; open: slack

With the configuration entries of T16, structure and crossings pass. The
electrical and setup misses come from the delay cell above. The routing
markers come from the ECO's closing extraction, which ran before the
database was written and dropped every patch of the router; the script now
writes the database first. The DRC markers on enclosure and corner spacing
are most likely the same missing patches. V1.S.3 fell from 86 markers in T16
to 8 with the M2 rails. Whether the four M2 wires that the GDS lacks have the
same cause as the rest has not been established. The run recorded the top's
first row in ``runs/signoff.csv`` (setup -209.4 ps, hold +7.6 ps, cell area
4,285.3 um2).

The ECO with the barred-cell list was also started on T18's routed
database. Its repair reached +15.0 ps; its routing was stopped in the second
pass (9,391 markers after the first) to free the machine, so its routed
slack is not known.

The four M2 wires that the GDS lacks are ends of router paths. At each of
them the DEF path ends in a 3 nm segment whose last point has no extension,
such as ``VIA23 ( 224580 * ) ( 224577 * 0 )``. The database extends the
segment before it by half a width past its end (to 224.571 um), while
KLayout's DEF reader ends the path at 224.577 um and warns at each such
path ("Joining path ... because of short-edged begin or end segments", five
times in T18's merge log). The missing 6 nm are centred on the reported
point. T16 and T19 have no such path.

T19: the repaired ECO on T18's routed database
----------------------------------------------

T19 ran the final stage of ``1517fba`` on T18's routed database: the ECO
with the barred cells passed in and the database written before the closing
extraction.

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - setup WNS
     - hold WNS, FF
     - router markers by pass
   * - routed (T18)
     - -41.4 ps
     - +5.3 ps
     -
   * - ECO, before its routing
     - +15.0 ps
     -
     -
   * - ECO, routed again
     - -62.1 ps, 88 endpoints, TNS -2,447 ps
     - +5.4 ps
     - 9,391, 1,858, 1,457, 36, 5, 0 in 62 minutes at 7 threads

``signoff run --only slack,electrical,clocks`` on the result gave the same
setup figure, no slew or capacitance miss, and every clock item passed.
KLayout's merge gave no joining warning. The worst path is the slice's
``result_valid`` into the merge's result clock gate:

.. code-block:: text

   0.0764  0.3966  0.6884 v u_slice_6/result_valid (iopmp_slice)
   0.1472  0.0452  0.9722 v u_merge/wire8424/Y (BUFx2_ASAP7_75t_L)
   0.0307  0.1600  1.1322 v u_merge/wire1023/Y (BUFx10_ASAP7_75t_L)
   0.0275  0.0003  1.2191 v u_merge/u_result_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
                  -0.0621   slack (VIOLATED)

The repair read T18's extracted wires, but every net that it touched then
lost them, and with no estimate set the resizer gave those nets a wire-load
model (``EST-0027 no estimated parasitics. Using wire load models.``). Its
+15.0 ps was therefore reached largely on nets without wire, and the routed
result shows their real load: the repeater ``wire8424`` (BUFx2) drives
29.2 fF.

A trial that kept the wires of the untouched nets (cells with their old
master locked during legalization, 460 nets cleared, the other 27,798 nets
given their old guides back) did not serve. The detailed router read guides
for all 28,258 nets and routed every one again over the kept wires, and its
first pass had 1,015,129 markers at 50%. It was stopped. The ECO therefore
still routes every net again, and the nets that it repairs now get
placement estimates in place of the wire-load model, with a setup margin of
25 ps.

T20: placement estimates for the repaired nets
----------------------------------------------

T20 ran the final stage of ``5477ec4`` on T18's routed database. With
``estimate_parasitics -placement`` set before the extracted wires are read,
the slack before the repair equals the route report's (-41.4 ps), and no
``EST-0027`` appears.

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - setup WNS
     - hold WNS
     - router markers by pass
   * - routed (T18)
     - -41.4 ps
     - +5.3 ps
     -
   * - ECO, before its routing (25 ps margin)
     - +25.1 ps
     - +10.0 ps
     -
   * - ECO, routed again
     - -19.3 ps, 12 endpoints, TNS -96.2 ps
     - +2.4 ps
     - 9,410, 1,865, 1,275, 35, 4, 4, 0 in 62 minutes at 7 threads

The repair resized 28 cells and added 21 buffers for slew, resized 191
cells, added 14 buffers and cloned one for setup, and added 26 hold
buffers. ``signoff run --only slack,electrical,clocks`` gave the same setup
figure, no slew or capacitance miss, and every clock item passed. The probe
paths from slices 6 and 7 now meet timing. The worst path is inside the
spine, from the ring's held address through the source table's read
multiplexer (select nets of fanout 10 to 19 on BUFx2 and BUFx3) to
``u_sequencer/held_entry``:

.. code-block:: text

   0.0836  0.0474  0.6019 ^ u_ring_main/_367_/Y (INVx2_ASAP7_75t_L)
   0.1439  0.0876  0.8945 v u_source_table/_12375_/Y (BUFx3_ASAP7_75t_R)
   0.0886  0.1224  1.0169 v u_source_table/_12377_/Y (BUFx2_ASAP7_75t_L)
   0.0244  0.0004  1.3888 v u_sequencer/held_entry[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                  -0.0193   slack (VIOLATED)

The repair saw this path at +25 ps or better, so on it the estimates and
the new routes together cost some 45 ps. Estimates from the global router
for the repaired nets, or a second round on the routed result, are the next
steps.

T20's full ``signoff run --record`` passed 23 checks. Routing, DRC, LVS and
the electrical limits passed on their own and failed only on their pending
rows from T18, which are now removed. Setup is the one open item:

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.019323 ns (at least 0), u_ring_main/access_addr[3]$_DFFE_PP_/QN
                      to u_sequencer/held_entry[1]$_DFFE_PP_/D; 12 of 9722 endpoints miss, by 0.09615 ns in all
   FAIL  drc          fail pending/*: nothing fails under the pending row iopmp:drc: remove the row
                      note: the deck ran on 393 of the die's 1961 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=4289.8 ... power_mw=226.51 ... setup_slack_ns=-0.019323 hold_slack_ns=0.002409

The four M2 wires and the V1.S.3 markers are gone, and every routed wire
has its patches again. The run's figures are the top's rows in
``runs/signoff.csv``.

The project's own checks on T20, run directly on its results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/flat_timing``, SS and FF, both modes
     - setup -19.3 ps at SS in func mode (8 endpoints, the same spine path,
       TNS -81.7 ps); hold +27.2 ps at SS and +10.2 ps at FF; insertion
       545.3 ps (SS); spread of ``clk`` 91.1 ps at SS and 99.9 ps at FF,
       inside a slice 54.0 ps at SS and 34.2 ps at FF; the bad case is
       refused
   * - ``scripts/scan_shift_sim``
     - all ten chains shift; the cut chain is refused
   * - ``scripts/cell_checks``
     - hold buffers 7.00% of the top's cell area and 3.87% flat, SLVT 0%,
       channels 10.8 um, slice start 54.00%; the bad case is refused

The spread of ``clk`` at FF is 0.1 ps inside its limit. Among the slices'
sinks alone it is 41.5 ps, so the rest comes from the top's own registers
against the slices, and a repair that moves a spine register's clock must
keep that in view.

By the RTL the failing path is a single-cycle path. ``u_ring_main`` loads
``access_addr`` and raises its one-cycle ``access_valid`` at the same edge,
and the sequencer takes the source table's word into ``held_entry`` at the
next one, through the address subtraction and the 256-row read multiplexer.
A ring access has no tight latency, so taking that word one cycle later in
the sequencer would give the path two cycles. That is an RTL change which
this report calls for, and it rebuilds the whole top.

A second round of the same ECO, tried by giving the final stage T20's
database as its routed input, stopped before its repair with
``[ERROR EST-0104] inconsistent parasitics state``. The cause was not
investigated.

A trial with global-route estimates (a full ``global_route`` ahead of
``-start_incremental``, ``estimate_parasitics -global_routing``, then the
extracted wires, and a 40 ps margin) did not serve either. Under those
estimates the repair reached only +7.8 ps (481 cells resized, 295 of them to
a faster threshold voltage, ``RSZ-0062 Unable to repair all setup
violations``), and the incremental global routing after it stopped with
``GRT-0116 Global routing finished with congestion``. The full global route
printed no report in that run, so it is not known what it started from.
