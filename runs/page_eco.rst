Release 1.1: the 4 KB page rule as an ECO
=========================================

Release 1.1 denies an INCR burst whose bytes lie in two 4 KB pages with
fault code 6. It is made as an ECO on release 1.0's routed top, so the slices
and every other cell and wire of the top stay as integration holds them. This
record covers the rebuild of release 1.0 (S11, T26), the ECO on T26's routed
database (T26P and T26Q), their sign-off runs, and the clean ``make
signoff`` of release 1.1 (S12, T27, T27Q). None of the commits involved
changes a file that the base flow reads.

The rebuild of release 1.0 (S11, T26)
-------------------------------------

``make signoff`` ran from a fresh clone of ``97b8d90`` with an empty build
folder and 8 threads. The slice reached GDS in 37 minutes and passed
sign-off as S10 did, with the same figures:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=2564.2 wire_length_um=1.8161e+05 power_mw=28.132 setup_slack_ns=0.013194 hold_slack_ns=0.007757

The top's route took 78 minutes. Its final stage repaired the same 38 cells
as T25 and found no hold path under its margins:

.. code-block:: text

   worst slack max 19.11
   worst slack min 10.33
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0972] the repair added or changed 38 cells and removed 0
   [INFO FLW-0977] wires of 28472 nets cleared, every net is routed again from its guides

The kept-wire route of that stage had stopped on DRT-1231 in T22, T24, T24E
and T25, after which make runs the stage again with every wire cleared
(``ECO_ROUTE_ALL=1``) and discards the first attempt. To save its 27 to 49
minutes, make was stopped as the stage began, and the second command of the
same make rule was run by hand in the same clone. The route of every net then
ended with 0 markers (8,384, 1,301, 920, 11, 3, 2, 2 and 0 by pass) in
1 hour 16 minutes at a peak of 24.5 GB, and the top reached GDS 3 hours 1
minute after the slice. The top's sign-off ran in 45 minutes:

.. code-block:: text

   SIGNOFF PASS iopmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... synth_cells=17435 die_area_um2=1.9081e+05 core_area_um2=1.889e+05 cell_area_um2=4306
     wire_length_um=6.0295e+05 power_mw=232.68 period_ns=0.937 setup_slack_ns=0.033763 hold_slack_ns=0.010206

The ``record`` check passed (19 of 19 figures within 2% of T25's rows in
``runs/signoff.csv``), and every figure above equals T25's to the last digit
printed. The GDS writer stamps the time of writing into the file, and T25's
checksum was not recorded, so the GDS was not compared byte for byte. The
checksum of T26's GDS is
``81f567b252b4f9e81043a3512176e8e7cd33854d99395f38a92ef262ab86ea6d``.

The patch
---------

The RTL change (``eco/rtl.patch``) is in ``iopmp_range`` alone. The burst
leaves its page when the range adder's low sum carries out or its page bits
differ from the start's, and this crossing takes the place of the old
end-of-space carry in ``illegal``. The model (``eco/model.patch``) compares
bits 48 to 12 of the first and last byte, the carry included.

The testbench (``eco/bench.patch``) was written from the specification by
someone other than the RTL's author. The page cases run at the end of
``+test=directed``, since the bench list is at its limit of 12 runs, and each
of them is checked against the model and against a fault code stated by
hand. Every run also checks each INCR response against the bench's own page
computation, and the random and workload runs place 12% of their bursts
across a page end. On the patched RTL every run passed and the workload run
measured 100% throughput with 1,586 of 10,240 checks crossing a page. On
release 1.0's RTL, with ``+keep_going``, ``+test=page`` missed 338 stated
cases, every one an inner-page crossing from a mapped source, and passed the
372 others, among them the three crossings from unmapped sources and the
three past the top of the space (for example ``addr ffffffffeff0 len 1 size
4``: stated fault 6, seen allow). Mutants and coverage on the patched design
gave 27 of 30 and 19 of 20, with the survivors of release 1.0, and 99.5% of
lines and 99.4% of branches. The draw put one mutant in ``iopmp_range``, on
the reserved burst type, and it was caught; six mutants of the crossing line
made by hand were all caught by the page and directed runs. A weakness
remains: the random run of seed 1 and the lanes run miss a mutant that drops
the carry, since a burst crosses by the carry alone only when it spans more
than 28 KB (at least 225 beats of 128 bytes), and only the directed cases
and the workload run make one.

The netlist change is cut at the range unit's output. The synthesized adder
already makes the propagate bits of byte address bits 12 to 14 and the
inverted carry into bit 12, as a SAT proof of the patched netlist of
``u_range`` against the patched RTL showed during development. The burst
leaves its page exactly when the addend has a bit in 12 to 14 or the low 12
bits carry, and for a FIXED or WRAP burst the addend is zero. The patch
(``flow/iopmp/page_patch.tcl``) adds three XNOR gates of the propagate bits
against the start's address bits, an AND3 and a NAND2, and feeds the result
into the B input of ``u_range/_767_`` (the AO21 that makes
``range_illegal``) in place of the carry term. The AND3 that made the carry
term, ``u_range/_766_``, is then read by nothing and is removed. A first
version with an OR5 after the sum bits cost 75 ps on the path into the delay
line's fault bits at the placement estimate of the placed top (-73.8 ps); the
propagate and carry version left that path at +24.0 ps there.

Every start cell is held by dont_touch and locked, the new gates are placed
at the mean of their pins in room cleared of fill in their rows, and the
setup repair may only size them. It found nothing to repair:

.. code-block:: text

   worst slack max 33.76
   worst slack min 10.21
   [INFO FLW-0996] page rule patched: range_illegal = u_range/_767_ with u_range/page_crossing for the carry term of u_range/_766_
   [INFO FLW-0985] 5 new cells placed in the room of 33 fill cells
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0988] slew and capacitance violations: 0 0 before the patch, 0 0 after it
   [INFO FLW-0986] 22 nets changed: ...

The 22 nets are the 15 whose pins changed and 7 held nets with M2 wire over
a new gate, whose wires would have left the gate's pins without access.

The route
---------

DRT-1231 stopped the base final stage's kept-wire route in its third search
and repair pass, after passes that left 2,501 and 967 markers, on a scan
enable pin 28 um from any changed cell whose net kept its wire (T25). The
router reworks kept wires wherever it has markers, whatever their wire type,
and it is in that rework that a pin of a kept net lost its access. The cause
inside the router was not found. The ECO's route therefore keeps the router
away from every untouched net. ``flow/iopmp/eco_route.tcl`` reads the patched
design from its DEF (the routed database crashes once its nets are made
special), turns the wire of every net that did not change into special
wiring, keeps a copy of it as the net's global wire, routes the 22 changed
nets, and gives every held net its own wire back:

.. code-block:: text

   [INFO FLW-0962] 28463 nets held, 22 nets to route
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0963] 11 held nets have a corner within the spacing of a new wire: ...

The router's own detailed route took 1 minute 6 seconds at 6 threads and a
peak of 4.6 GB, against 76 minutes for T26's route of every net (T25: 59).
On the slice, the same method gave back every held wire shape for shape.

The held wires carry a weakness that three attempts did not remove. The
router checks the LEF's corner spacing (20 nm on M2 and M3) from the corners
of the wires that it lays but not from the corners of special wiring. A trial
of the script on T26's route before its final stage left seven corners at
18 nm between new and held wires, which sign-off's ``routing`` check found.
The attempts to remove them were:

1. The changed nets routed at twice the spacing by a non-default rule. The
   route did not converge: 21 markers remained after its eighth pass, 30
   minutes in, and it was stopped.
2. Rounds in which the held nets that come within the corner spacing of a new
   wire are routed again with the changed nets. The script's own geometric
   count found 11, 19 and then 30 such nets in rounds 1 to 3, so each round
   made more corners than it removed, and it was stopped.
3. A last pass with the 33 nets of round 1 cleared and every other wire kept
   as regular wiring. It needs guides for every net, and a global route
   lays none for nets that are already wired (DRT-0626); with the 33 nets'
   guides alone its first pass had reached 379 markers at 30% after 10
   minutes, the pattern that preceded DRT-1231 in the base stage, and it was
   stopped.

The ECO ran at ``b13dc65``, whose make rule followed the held route with the
last pass of attempt 3, and that pass stopped with DRT-0626. The held route's
database was then taken by hand as the stage's result (``6_1_fill.odb``), and
the rule's remaining steps (final report and GDS) were run by hand. From
``f5edefd`` to ``6378abf``, the make rule did exactly that. The patch and
placement took 1 minute 19 seconds, the route session 2 minutes 17 seconds,
and the final report and GDS 11 minutes.

The second route (T26Q)
-----------------------

T26P's route report was empty: the router saw no marker against the held
wires. Sign-off's ``routing`` check runs the router's own check with every
wire regular, and there the 12 markers stood. Held wires are special wiring
in the route session, and the router neither kept the 20 nm corner spacing
nor the 31 nm end-to-end spacing from them. Two changes followed
(``51c86f7``).

First, each held M3 line end gets two extra shapes in the route session
only: the line 13 nm longer, so that the 18 nm that the router keeps from it
is 31 nm from the real end, and a cap 1 nm long and 3 nm wider on each side
at the corners. The held wires come back from their copies unchanged. In a
trial on T26 this alone left one marker against a held net, a corner on M2
between ``u_range/_029_`` and ``u_range/_202_``, where T26P had 12 on M3. The
same guards on M2 as well did not converge (29 markers after ten passes,
stopped), most likely because a cap bars the neighbouring tracks past every
line end, and M2 line ends crowd beside the cells' pins.

Second, after each round a session of its own reads the routed database and
runs the router's check around the routed nets
(``flow/iopmp/eco_route_check.tcl``). A held net found in a marker with a
routed net joins the routed nets, and the next round routes all of them
again from the same placed DEF, up to four rounds. The check had to be a
session of its own: run in the routing session after the held wires were
made regular again, it reported nothing, since the router still held them as
special wiring. A held net could not be routed again in the same session
either, because the router then found its pins outside every guide
(DRT-0218). On T26P's database the check reports exactly the 12 markers that
sign-off found, and it names their 9 held nets.

Inside the checked area the router's check also lists 83 or 84 markers
between or on untouched nets alone in each round. The rounds leave them to
sign-off, whose ``routing`` check passed T26 with the same wires.

``make eco-gds`` ran at ``51c86f7`` on T26's databases, with 8 threads:

.. code-block:: text

   [INFO FLW-0962] round 1: 28463 nets held, 22 nets to route
   [INFO FLW-0998] round 1: 1 markers between routed and held nets, held nets in them: u_range/_202_
   [INFO FLW-0962] round 2: 28462 nets held, 23 nets to route
   [INFO FLW-0998] round 2: 1 markers between routed and held nets, held nets in them: u_range/_100_
   [INFO FLW-0962] round 3: 28461 nets held, 24 nets to route
   [INFO FLW-0998] round 3: 0 markers between routed and held nets, held nets in them:

In round 2 the router itself kept one M3 spacing marker between the rerouted
``u_range/_202_`` and the held ``u_range/_100_`` through its last pass, so
``_100_`` was routed in round 3 as well. The router's time by round was
1 minute 52 seconds, 4 minutes 26 seconds and 3 minutes 18 seconds, at a
peak of 5.9 GB, and each check took about 25 seconds. The whole stage, from
the copy of T26's database to the GDS, took 18 minutes: 1 minute for the
patch and placement, 13 minutes for the three rounds and their checks, and
4 minutes for the final report and GDS. The patched and placed DEF equals
T26P's apart from its date line.

Sign-off of T26P
----------------

``signoff run signoff/iopmp_eco.toml -j 7 --record`` ran on T26P beside the
base top's sign-off and took about 45 minutes. Every check of function,
logic, timing and power passed, among them the equivalence of the patched
netlist with the resynthesized patched RTL, the frozen table against T26 and
the goals:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 132 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  routing      5 of 8 items passed, 1039 s
           fail rules/Corner_Spacing/M3: 8 in .../iopmp_eco/routing/violations.txt: clknet_1_0__leaf_u_source_table/g_row[170].row_clk and u_source_table/net536 at 138.807 54.480 um, ...
           fail rules/Lef58EolKeepOut/M3: 3 ...: u_source_table/net2419 and u_source_table/net536 at 135.036 54.633 um, ...
           fail rules/Lef58SpacingEndOfLine/M3: 1 ...
   FAIL  drc          3 of 4 items passed, 2600 s
           fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (150.58, 37.77) in iopmp, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail iopmp_slice: no run of its own has judged this GDS
   figures: ... synth_cells=17465 cell_area_um2=4306.6 wire_length_um=6.03e+05 power_mw=7.6067
     setup_slack_ns=0.033784 hold_slack_ns=0.010206
   SIGNOFF FAIL iopmp_eco (not signed off): 26 passed; failed: routing, drc, levels

The routing and DRC markers are the corners and line ends against held wires
described above. The levels failure was a slip in the work: a command
meant to run the ECO's final report and GDS by hand, taken from ``make -n``,
also ran the final report and GDS of the slice and of the base top again,
from the same databases, at 15:40. The slice's GDS then carried a new time
stamp and no longer matched its sign-off run. The ECO had copied its start
database before that, and the base top's sign-off had read its inputs before
it. All three items stood in ``signoff/pending`` until T26Q. The power figure of 7.6 mW
is the top's own cells on the ECO's workload, against 232.7 mW for T26, whose
figure includes the slices' runs. The difference most likely comes from the
slice's run not being matched, so that the slices' power was not counted, and
the IR drop of 0.60% rests on the lower figure; this was not checked further.

The project's own checks on the ECO's top passed, each refusing its bad
input: ``scripts/flat_timing`` (setup +33.8 ps at SS, hold +7.8 ps at FF, 0
misses, insertion 543.3 ps at SS and 346.3 ps at FF, spread 79.0 ps and 57.6
ps across the levels and 47.5 ps in a slice, slice inputs +16.5 ps late and
+12.2 ps early, outputs +14.7 ps and +21.5 ps), ``scripts/cell_checks`` (top
hold buffers 4,594, 7.78% of cell area, SLVT 0%), ``scripts/scan_shift_sim``
on the ECO's top with release 1.0's chains, and ``scripts/xcheck`` on the
patched RTL. The path through the new gates was not reported at SS in a
session of its own corner, so its own slack is not given; no path through
them is among the worst of either corner.

Sign-off of T26Q
----------------

Before the run the slice's sign-off ran again on its GDS (``signoff run
signoff/iopmp_slice.toml --release``, next section), and the pending list was
removed. ``signoff run signoff/iopmp_eco.toml -j 8 --record`` then ran on
T26Q in 34 minutes and passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 82 s
   PASS  routing      6 of 6 items passed, 510 s
   PASS  ir           2 of 2 items passed, 549 s
   PASS  drc          3 of 3 items passed, 1971 s
           note: the deck ran on 393 of the die's 1961 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=17465 cell_area_um2=4306.6 wire_length_um=6.0301e+05 power_mw=232.66
     setup_slack_ns=0.033756 hold_slack_ns=0.010205
   SIGNOFF PASS iopmp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read 5 cells added, 1 removed, 0 resized, 0 moved and 25 nets
rerouted (at most 30). With the slices' own run matched, the power counts
each slice with its 28.13 mW, and the figure of 232.66 mW is within 0.01% of
T26's; the static IR drop is 1.49% on VDD and 1.51% on VSS, within the
top's 2%. The worst setup path at SS is T26's, into a source table clock gate
(+33.76 ps), and the worst hold path at FF is T26's as well (+10.2 ps).

The project's own checks passed on T26Q's top, each refusing its bad input:
``scripts/flat_timing`` (setup +33.8 ps at SS and hold +7.8 ps at FF, flat,
0 misses, insertion 543.3 ps at SS and 346.3 ps at FF, spread 79.0 ps and
57.6 ps across the levels and 47.5 ps in a slice, slice inputs +16.5 ps late
and outputs +14.7 ps), ``scripts/cell_checks`` (top hold buffers 4,594, 7.78%
of cell area, SLVT 0%), ``scripts/scan_shift_sim`` with release 1.0's chains
(a cut chain refused), ``scripts/xcheck`` on the patched RTL and ``make
formal``.

Flat timing now reports the worst paths through named pins in each corner's
own session (``--through``). Through the new NAND2 that drives
``u_range/page_crossing``, the worst setup path at SS runs from the burst
length through the range adder's carry into bit 12, and keeps 75.2 ps; the
worst hold path at FF starts at ``issue_addr[14]`` and keeps 115.4 ps:

.. code-block:: text

   Startpoint: u_arbiter/issue_len[3]$_DFF_P_
   Endpoint: u_delay_line/g_step[1].held[5]$_DFF_P_
        2    3.6   30.4   60.3 1141.0 v u_range/_599_/Y (OA22x2_ASAP7_75t_R)
        1    5.5   77.2   44.2 1185.1 ^ u_range/page_nand/Y (NAND2x1_ASAP7_75t_L)
        2   12.0   83.2   61.2 1246.3 ^ u_range/_767_/Y (AO21x2_ASAP7_75t_L)
                               1306.2   data arrival time
                               1381.5   data required time
                                 75.2   slack (MET)

Release runs
------------

``signoff run --release`` then ran at each configuration on the same
databases. The slice's and the base top's ran at ``6378abf``, and no later
commit changes a file that they read. The ECO's ran at ``101bca7`` into a
folder of its own, so that the own checks and ``make handoff-eco`` could read
the run above beside it:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iopmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iopmp_eco: 31 passed; not applicable: antenna, rebuilt, faults

They took 8, 32 and 36 minutes. The slice's record check passed 17 of 17
figures and the top's 19 of 19. At release the mutant draws gave 30 of 30 and
15 of 20 (control) at the slice, and 27 of 30 and 19 of 20 at the top and at
the ECO. From T26Q and these runs, ``make handoff-eco`` built all 34 files of
its list into ``build/handoff-eco``.

The ECO's DRC ran on the 393 windows that the deck sampled, as at every
level.

Clean run of release 1.1 (S12, T27, T27Q)
-----------------------------------------

``make signoff`` ran from a fresh clone of ``0927e90`` with an empty build
folder and ``RECORD=0``, with no step by hand. It ended in 4 hours 53
minutes:

.. code-block:: text

   == slice: make gds-slice NUM_CORES=8 (21:18)
   == top: make views-slice gds-top NUM_CORES=8 (21:42)
   SIGNOFF PASS iopmp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == signoff-iopmp: signoff run signoff/iopmp.toml -j 7  (00:42)
   == eco: make eco-gds NUM_CORES=6 (00:42)
   == signoff-iopmp_eco: signoff run signoff/iopmp_eco.toml -j 6  (01:03)
   == scan: make scan-slice scan-top scan-eco (01:03)
   SIGNOFF PASS iopmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS iopmp_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   == flat-timing: scripts/flat_timing ... --through u_range/page_nand/Y --out build/signoff-own/flat (01:58)
   flat_timing: PASS, 0 misses
   flat_timing: bad case refused, on the clock of u_slice_2, on the setup into u_slice_7 and on its check_valid budget
   make signoff: every level and every own check passed

The lock check is not applicable in a clone, since the locked limits do not
stand beside it. The times by step were:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - slice to GDS (route 16.8 minutes)
     - 21:18
     - 24 min
   * - slice sign-off, beside the top
     - 21:42
     - 10 min
   * - top to GDS
     - 21:42
     - 3 h 00 min
   * - of which the route
     - 21:53
     - 55.5 min
   * - of which the final stage's kept-wire route, stopped on DRT-1231
     - 22:49
     - 42.9 min
   * - of which the final stage again, every net routed
     - 23:32
     - 66.2 min
   * - top sign-off, beside the ECO
     - 00:42
     - 41 min
   * - ECO stage, from the copy of T27's database to the GDS
     - 00:42
     - 21 min
   * - ECO sign-off
     - 01:03
     - 55 min
   * - scan, four-state, cell checks and formal, beside both sign-offs
     - 01:03
     - 16 min
   * - flat timing and its bad case
     - 01:58
     - 13 min
   * - whole run
     - 21:18
     - 4 h 53 min

The estimate of 5 hours 45 minutes held with room to spare, because the
slice took 24 minutes where S11 took 37 and the top's final stage stopped
and routed again in 1 hour 49 minutes where T26's estimate had 2 hours 8.

The run repeated release 1.0 and T26Q exactly. The top's routed database
after the final stage (``6_final.odb``) and the route before it
(``5_route.odb``) have the same SHA-1 as T26's, and the ECO's
``6_final.odb`` and placed DEF the same SHA-1 as T26Q's. The GDS files differ
from T26's and T26Q's only in the date fields of their library and structure
records: read record by record with those fields blanked, the top's 10,327,257
records, the ECO's 10,329,509 and the slice's 4,023,414 are the same, while
the base top's GDS against the ECO's is not. This comparison was run by hand
on the files and is not a script of the project. The final stage stopped on
the same scan enable pin as in T22 to T26 after passes of 2,501 and 967
markers, and its route of every net gave 8,384, 1,301, 920, 11, 3, 2, 2 and 0
markers by pass, as in T26. The ECO routed 22, 23 and 24 nets in three rounds
with 1, 1 and 0 markers against held nets, as in T26Q.

The sign-off figures equal those of S11, T26 and T26Q: setup +13.2 ps and
hold +7.8 ps at the slice, setup +33.8 ps and hold +10.2 ps at the top and
the ECO, power 28.13, 232.68 and 232.66 mW. The ECO's ``record`` check read
the figures of T26Q in ``runs/signoff.csv`` and passed 19 of 19. Mutants and
coverage on the full draws gave 30 of 30 and 19 of 20 at the slice, 27 of 30
and 19 of 20 at the top and at the ECO, and 99.5% of lines and 99.4% of
branches at the top and the ECO. The own checks gave the figures of T26Q:
flat setup +33.8 ps at SS and hold +7.8 ps at FF, insertion 543.3 ps at SS,
spread 79.0 ps across the levels and 47.5 ps in a slice, slice inputs
+16.5 ps and outputs +14.7 ps at SS, the top's 4,594 hold buffers at 7.78%
of its cell area, SLVT 0%, and through ``u_range/page_nand`` +75.2 ps of
setup at SS and +115.4 ps of hold at FF.

``signoff run --release`` ran in the clone on the same databases, each into
a folder of its own, the slice's during the run and the others after it:

.. code-block:: text

   SIGNOFF PASS iopmp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iopmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS iopmp_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The slice's took 15 minutes at 4 threads beside the top's layout, and its
draw gave 30 of 30 and 15 of 20 (control), as in S11. The base top's took 1 hour
25 minutes at 4 threads beside the ECO's sign-off and flat timing, and the
ECO's 39 minutes at 9 threads. Both passed the ``record`` check, 19 of 19,
and both draws gave 27 of 30 and 19 of 20 (control), as in T26 and T26Q.
``make handoff-eco`` then built all 34 files of its list from T27Q in 4
minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T26 (release 1.0)
     - T26P (first route)
     - T26Q (release 1.1)
   * - Cells added, removed, resized, moved
     - 
     - 5, 1, 0, 0
     - 5, 1, 0, 0
   * - Nets routed by the ECO, and rerouted (``signoff`` figure)
     - 
     - 22, 23
     - 24, 25
   * - Setup slack, SS (top, flat)
     - +33.8 ps, +33.8 ps
     - +33.8 ps, +33.8 ps
     - +33.8 ps, +33.8 ps
   * - Hold slack, FF (top, flat)
     - +10.2 ps, +7.8 ps
     - +10.2 ps, +7.8 ps
     - +10.2 ps, +7.8 ps
   * - Worst setup and hold through the new gates (flat)
     - 
     - not reported
     - +75.2 ps (SS), +115.4 ps (FF)
   * - Hold buffers, share of top cell area
     - 7.78% (T25)
     - 7.78%
     - 7.78%
   * - Cell area
     - 4,306.0 um2
     - 4,306.6 um2
     - 4,306.6 um2
   * - Power (TT, workload)
     - 232.68 mW
     - 7.6 mW (slices not counted)
     - 232.66 mW
   * - Static IR drop, worst rail
     - 1.51% (T25)
     - 0.60%, on the 7.6 mW
     - 1.51%
   * - Router time
     - 76 min (every net)
     - 1 min 6 s (22 nets)
     - 9 min 36 s in three rounds (22, 23 and 24 nets)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: routing, drc, levels
     - SIGNOFF PASS, 30 checks; release bars pass
