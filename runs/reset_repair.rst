Main reset repair and the spine's grid without M7 (S26 to S29F, T35 to T39)
==========================================================================

Three faults of release 1.1's top were mended in one layout: a ring write
that the main side had finished was answered with an error when ``rst_n``
fell just after it, a request could be taken at the edge at which its port
buffer entered reset, and the core grid's M7 straps took about a tenth of M7
over the spine and the south block. The slice's RTL did not change. Both
levels were laid out again from main's flow, the slice as S26 and the top as
T36, after T35 was stopped at global route.

RTL
---

The acknowledge toggle crossed three ``ring_clk`` stages and the main reset
two, so an acknowledge that the main side sent up to about two ring cycles
before ``rst_n`` fell was overtaken by the reset on the ring side, which then
answered with an error. The main reset no longer clears the acknowledge
toggle, and the ring side no longer acts on the main reset for an access it
has sent. The main side acknowledges an access that its reset cuts short, or
one that arrives during the reset, with an error and zero data
(``cut_short``), and keeps the sequencer's answer of an access it finished.
The ring reset still clears both toggles, and the third acknowledge stage
keeps the toggle that it clears from looking like an acknowledge.

The port buffers cleared their registered ``request_ready`` with the reset
that cleared the buffer, so ready was still 1 at the buffer's first reset
edge. The main reset synchronizer now has three stages. The main logic takes
its reset from the third, and the ports' ready registers are cleared from the
second, so ready reads 0 from the first edge at which the logic behind the
port is in reset. Requests can still be taken at the first three edges after
``rst_n`` falls, before any main logic is in reset, and they get no
response. The ring node's ``take`` and the main side's ``take`` are gated by
their resets without a register and needed no change.

The top-level testbench's ``reset_main`` run has two new cases. On the RTL
before the repair (``7bafd63``) they fail:

.. code-block:: text

   ring write 2507 data 0003c000198001ff answered with an error after the check accepted at cycle 67749 saw its new contents (rst_n fell 45.100 ns after it arrived)
   ring write 4091 data 0000000000000126 answered with an error after the check accepted at cycle 78578 saw its new contents (rst_n fell 22.600 ns ...)
   req1 took a request at clk edge 3 after rst_n fell 205 ps after an edge, with the logic behind it in reset from edge 3 (no response at edge 4)

The entry write failed at 2 of 32 quarter-ring-cycle positions and the
``SOURCE`` write at 3 of 24, and 31 of 32 watched resets in ``reset_main``
and all 4 in ``reset_both`` failed the port check. On the repaired RTL every
run passes, and 29 cut writes whose new contents had already decided a check
were answered normally. The port check finds the edge at which the main logic
enters reset from the ports alone: with every port saturated one response
leaves at each edge, and the first missing one comes one edge after the
response registers, which share the port buffers' reset, were cleared.

Power grid
----------

The core grid drew 0.544 um ``VDD`` and ``VSS`` M7 straps every 10.8 um
over the whole die. Over the spine and the south block they are gone, and
the slices keep their own M7 straps. M6 and M8 both run east to west in
ASAP7, and pdngen joins only crossing shapes, so the spine's grid reaches M8
through via stacks from its M5 straps where they cross M8. A stack's M6
landing must not touch an M6 strap of the other net, so each M8 strap lies
in a gap between M6 strap pairs. With the earlier M8 straps (1.6 um apart at
a 21.6 um pitch) one net's straps lay over M6 straps and pdngen left that net
without stacks, so the M8 straps now alternate between the nets every 5.4 um,
one in each gap. On T36's floorplan there are 856 stacks a net outside the
slices and no M7 power shape there.

S26, the slice
--------------

S26 is main's slice flow from a clean build folder, 8 threads, 61 minutes to
its views. The final stage repaired 94 cells and routed 279 nets in two held
rounds (router 1,222 s). Sign-off:

.. code-block:: text

   SIGNOFF FAIL iopmp_slice (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2554.1 power_mw=15.658 setup_slack_ns=0.01448 hold_slack_ns=0.009457 cell_power_mw=3.378

``equiv`` leaves 12 of the 32 spare flops undecided. Each spare flop takes the
nearest leaf that clocks a flop, through clock gates as well, so these hang
behind gates and keep their own state while the gate is shut. S25's spare
flops stood on ungated leaves and were proved. Hanging them on ungated leaves
only needs the slice laid out again, so the item stands in
``signoff/pending``. The figures were recorded with ``--record``.

S27, spare flops on ungated leaves (trial)
------------------------------------------

S27 tried the fix for S26's ``equiv`` item: from ``0ddfdc7`` with one
change, in which the spare flops' walk of the clock tree stopped at clock
gates, it was laid out again from S26's placement with 6 threads and signed
off. The slice has only two leaves that clock flops without a gate, so every
spare flop hung on one of them, the farthest 65.7 um from its leaf driver:

.. code-block:: text

   [INFO FLW-1026] 32 spare flops on the nearest of 2 leaves, the farthest 65.7 um from its leaf driver
   FAIL  equiv        6 of 7 items passed   (the only fail: the pending row iopmp_slice:equiv:registers has nothing under it)
   fail port_skew/func/SS/clk: 0.048142 ns (at most 0.04685), u_input/out_op[0]$_SDFF_PP0_/CLK at 0.2763, mean 0.2281; 5 of 273 port registers over
   fail slew/func/TT: 74.593 ps (at most 60), spare_2_8/CLK; 16 of 1035 pins over
   fail cell_power_mw: 3.4351 (at most 3.428)

Every register was proved, so the undecided points were the gated spare
flops alone. The long leaf wires broke the clock slew limit at the spare
flops and made the leaves' own port registers late, and the extra wire cost
the cell power goal. Setup was +18.5 ps and hold +11.2 ps. S27 was not kept,
and a top built on it (50 leaves for the top's 64 spare flops) was stopped at
detailed route. A fix needs the spare flops on the ungated part of the tree
while it is built, so that the tree builder buffers and balances them, or a
clock buffer for each cluster, judged at global route for clock slew and
port skew.

S28, spare flops on the ungated tree (trial)
--------------------------------------------

S28 left the slice's spare flops on the root clock net through the tree
stage, so that the tree builder placed them on the ungated tree with the
flops that have no gate, and attached them to nothing afterwards. It started
from S26's placement at ``9bc35b9`` with that one change and 6 threads. Its
final stage's held round stopped with DRT-1231 after two passes (1,326 and
40 violations), as T36's first round had, so ``clocks`` and ``equiv`` were run
alone on the routed database before the final stage:

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   slew/func/TT pass 47.992 ps (at most 60), spare_2_8/CLK; 0 of 1035 pins over
   port_skew/func/SS/clk pass 0.043651 ns (at most 0.04685), u_input/out_check$_SDFF_PP0_/CLK at 0.27, mean 0.2263
   equiv registers pass 1015 of 1015 registers' next states proved equal to the synthesised netlist

This is the fix that the slice's ``equiv`` item needs. The top's spare flops
need the same, and both levels then need to be laid out again. S28's other
checks were not run, and its port skew is 3.2 ps inside the limit.

T35, stopped at global route
----------------------------

T35 put the main reset's third flop outside the synchronizer wrapper, so the
flow swapped it for a scan flop, stitched it into chain 0 and hung it on a
padded register leaf (clock at 507 ps against about 290 ps before padding).
It launched the reset about 200 ps later than the synchronizer had:

.. code-block:: text

   u_source_table/g_row[228].row[1]$_DFF_P_/D   -87.00 (VIOLATED)   (4_cts.odb, placement parasitics)
       0* |  ... | -130.212 | ... | 234 | u_source_table/g_row\[208\].row\[1\]$_DFF_P_/D   (global route)
     180* |  ... |  -43.041 | ... | 234 | scan_out[0]

The global route's repair ran 50 minutes without progress and was stopped.
The third flop moved into ``iopmp_sync`` (``DEPTH`` 3, with the second
stage brought out), which keeps it plain, out of the chains and with the
other synchronizer flops, and T36 started from synthesis.

T36, the top
------------

T36 reached global route in 10 minutes, with 311 and 54 hold buffers from
the tree stage's two calls and 59 more at global route. The repair at global
route met 21 endpoints under zero and left one (``scan_out[0]`` at -16.9 ps
in the flow's own timing, which times the scan ports at the functional
period). Global route had no overflow, and M7 carried 0.29% of its
resources (M5 10.35%, M6 1.41%). A command meant for T35 also stopped
T36's make while its global route ran; the router's process ran on to its
end, wrote its database and log, and the stage's done mark was then set by
hand before make went on from detailed route.

Detailed route took 72 minutes with 8 threads and ended with no violation
(8,147, 1,413 and 843 after the first three passes). On the extracted wires
the routed top had +9.77 ps of setup at SS and +9.12 ps of hold at FF in the
final stage's own timing. Its repair added or changed 198 cells (142 buffers
for 128 slew violations, 14 resized on 13 setup endpoints, 6 hold buffers)
and estimated +40.80 ps and +11.17 ps, which left 489 nets to route with
25,002 held:

.. code-block:: text

   [INFO FLW-1010] the repair added or changed 198 cells and removed 0
   [INFO FLW-1012] 489 nets to route, listed in final_nets_1.txt
   [INFO DRT-0199]   Number of violations = 6214.
   [INFO DRT-0199]   Number of violations = 143.

Each of the router's passes in round 1 spanned the whole die with every held
wire loaded (22 and 20 minutes, 21 GB), and the third stopped at 60% on a pin
of a net it was routing:

.. code-block:: text

   [ERROR DRT-1231] Pin g_pair\[1\].u_broadcast/entry_data\[31\]$_DFF_P_/SE does not have access point
   Error: final_route.tcl, 147 DRT-1231

The stage's make then stopped without a final database.

The top's final stage now routes every net again from the repaired placement
(``TOP_FINAL_ROUNDS`` empty), as its route stage does. From the same repair
(198 cells, the same 489 changed nets), the router took 4,101 s with 8
threads and ended with no violation (8,046, 1,400 and 822 after the first
three passes). Sign-off of that database, with ``--record``:

.. code-block:: text

   SIGNOFF FAIL iopmp (not signed off): open: equiv, drc, clocks, electrical, levels, goals
   error registers: 6 of 4214 registers' next states are undecided: spare_0_8, spare_1_9, spare_29_8, spare_30_8, spare_31_8 and 1 more
   fail rule/M6.W.2: 714 of 'Max. vertical width of M6 : 640nm' at (141.97, 42.68) in iopmp ... and 711 more
   fail rule/V7.M7.EN.1: 145 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (195.78, 68.90) ...
   fail slew/func/TT: 97.126 ps (at most 60), spare_13_8/CLK; 28 of 4261 pins over
   fail slew/func/SS: 12 pins over; worst wire3459/A 0.4313 ns (at most 0.32), u_merge/g_slice[1].permits[3]$_DFF_P_/D 0.4149 ns
   fail hold_slack_ns: 0.00289 (at least 0.005)

Every other check passed, the rest of the failures being pending rows with
nothing under them. Setup was +15.6 ps at SS and hold +2.9 ps at FF (the
limit is met, release 2.0's goal of +5 ps is not). IR drop was 0.55% on
``VDD`` and 0.52% on ``VSS`` against the top's 2.0% share, so the grid
without M7 over the spine holds its drop; the power was 131.8 mW with a cell
power of 6.538 mW. The own checks on this database passed: ``make scan-top``,
``scripts/cell_checks`` with its bad case refused (727 hold buffers, 1.58% of
the top's cell area; flat 2.10%; channels 10.8 um), and
``scripts/spare_check`` on the top with its bad case refused.

``scripts/flat_timing`` on T36 with S26 (both levels' sign-off runs, goals
+10 ps and +5 ps) failed with 14 misses, and its bad case was refused:

.. code-block:: text

   clock func SS: clk insertion 720.4 ps, margin -125.4 to 595; spread 241.5 ps, margin -141.5 to 100; across the slices 71.2 ps, margin 28.8 to 100; inside a slice 59.5 ps, margin 20.5 to 80
   port budgets func SS: latest arrival margin -116.7 ps at u_slice_6/entry_data[37], latest departure margin -67.2 ps at u_slice_7/result_lanes[11]
   clock func FF: clk insertion 445.6 ps, margin 149.4 to 595; spread 159.8 ps, margin -59.8 to 100; across the slices 41.1 ps, margin 58.9 to 100
   MISS func SS: worst setup slack 3.4 ps is under the goal of +10.0 ps
   MISS func SS: clk reaches 34 of 12427 sinks later than 595 ps, latest 720.4 ps at spare_31_9/CLK
   MISS func FF: worst hold slack 2.9 ps is under the goal of +5.0 ps

The latest clock pin at both corners is a spare flop of the spine
(``spare_31_9``), and the spine's earliest at SS is a port register at
499.7 ps. Across the slices the spread is 71.2 ps at SS and inside a slice
59.5 ps. The spine's latest sink other than the spare flops was not read
out. The slice budget
misses are on pair 3's broadcast nets, among them the nets that the route of
every net left over the slew limit (``g_pair[3].u_broadcast/_210_/Y``
at 415 ps).

Five faults remain, each with a cause:

- The M5-to-M8 stacks of the new grid were made by pdngen as 20 and 21 rows
  of cuts under the 1.6 um M8 straps, so their M6 and M7 landings stood
  1.54 um tall (M6 allows 0.64 um), and the V7 cuts at the ends of the
  21-row array had no M7 above or below them. The DRC ran on 393 of the die's
  1,961 windows, so the full count is about five times larger.
- Spare flops in the spine's strip, which holds no register, took leaves up
  to 450 um away. The final repair buffered those long clock nets only to the
  320 ps data limit, so eight spare flops and 20 registers of the merge,
  which share their leaves, broke the 60 ps clock slew limit at TT.
- The route of every net put longer wires on 12 pins than the repair had
  estimated for them, up to 431 ps of slew at SS.
- Six of the top's 64 spare flops hang behind clock gates, as in the slice.
- The far spare flops' long clock nets also take them past the 595 ps
  insertion limit and the 100 ps spread, and the slow broadcast nets of
  pair 3 break the slice's input budget in its two placed contexts there.

T36E, the top's ECO (stopped)
-----------------------------

The ECO stage (``flow/iopmp/final_eco.tcl``, at ``9ed2873``) ran on T36's
route of every net with 6 threads. On the extracted wires it found 15 leaves
with spare flops more than 20 um from their driver and added 32 clock
buffers, then repaired 153 slew violations (153 buffers in 113 nets, 46
cells resized) and 207 hold endpoints (207 BUFx2), which left 805 nets to
route:

.. code-block:: text

   [INFO FLW-1041] 15 leaves with far spare flops, 32 clock buffers added
   [INFO FLW-1042] the ECO added or changed 438 cells
   [INFO FLW-1043] 805 nets to route
   [INFO DRT-0199]   Number of violations = 3803.
   [INFO DRT-0199]   Number of violations = 1204.
   [ERROR DRT-1231] Pin u_source_table/g_row\[130\].row\[3\]$_DFF_P_/SE does not have access point
   [ERROR FLW-1044] ECO route stopped: DRT-1231

Each of the router's passes took about 22 minutes over the whole die, and
the third stopped on a scan enable pin, as T36's held round had. The
script's retry did not act, because the caught error holds only its code;
it now reads the pin from the run's log, which has not run yet. The ECO's
estimate after legalization was +15.6 ps of setup and +10.1 ps of hold in
the flow's own timing. The ECO does not address the far spare flops'
insertion delay, which flat timing found over the limit, and its buffers
add a stage to those clock paths.

The slice's own checks ran on S26: ``make scan-slice`` (every chain shifts,
the cut chain refused), ``scripts/spare_check`` with its bad cases refused,
``scripts/xcheck`` with its bad copy refused, and ``make formal`` (both
proofs pass).

S29, the slice with its spare flops on the ungated tree
-------------------------------------------------------

S29 is the slice from a clean build folder at ``5ef3d2a`` with S28's fix in
the flow: the spare flops stay on the clock net through the tree stage. The
final stage repaired 49 cells (181 nets). Its held round stopped with
DRT-1231 after two passes (1,326 and 40 violations), as S28's had:

.. code-block:: text

   [ERROR DRT-1231] Pin g_stage\[2\].u_stage/u_slot/out_entry\[32\]$_DFF_P_/D does not have access point
   final stage: round 1 stopped, so every net is routed again
   [INFO FLW-1017] round all: 24373 nets routed in 2421 s, 0 held nets changed by the router

The first run of the stage ended there, because a stopped round ended the
stage's make. A stopped held round now falls back to the route of every
net, as a round that leaves markers does, and the second run took that
path. The final stage's estimate after its repair was +15.0 ps of setup at
SS. Sign-off of this database was stopped after 22 of its
checks by a command that ended the top's run beside it, so ``drc``,
``gatesim``, ``mutants``, ``goals`` and the rest were not run. Of those that
ran, only two failed:

.. code-block:: text

   fail pending/registers: nothing fails under the pending row iopmp_slice:equiv:registers: remove the row
   fail setup/func/SS: -0.001202 ns (at least 0), g_stage[2].u_stage/u_slot/out_last[15]$_DFF_P_/QN to g_stage[2].u_stage/lanes[10]$_DFF_P_/D; 1 of 3110 endpoints miss, by 0.001202 ns in all

Every register was proved equal, so the spare flops' fix holds in a full
layout. ``clocks`` (10 of 10), ``electrical``, ``ir`` and ``power`` passed.
Hold was +10.5 ps at FF. The flow's own extraction of the same wires read the
setup path at -1.20 ps as well, so the route of every net, not the
extraction, lost the final stage's 15 ps. The ECO stage, which only the top
had, now runs at both levels and repairs setup to a 5 ps margin on the
extracted wires as well as slew and capacitance.

T37, the top on the placed slice's views (trial)
------------------------------------------------

T37 ran the top to its tree stage in a separate build folder, on views of
the slice written from its placed database, with 4 threads, to check the
grid and the spare cells before S29 was routed. It stopped in the tree
stage, as it must, because a placed slice has no insertion delay file. With
``-max_rows 7`` on the M5-to-M8 connection, pdngen made every stack with 7
rows, and the landings, read from the floorplan's database, are within M6's
maximum width, and each V7 cut has 11 nm of M7 above and below it from the
V6-to-V7 via's landing:

.. code-block:: text

   VIA56_7_1_78_78 count=1712 rows=7 cols=1 M5 {120 522} M6 {46 522} V5 7 {24 32}
   via6_7_120_1600_7_1_78_78 count=1712 rows=7 cols=1 M6 {54 500} M7 {32 522} V6 7 {32 32}
   via7_8_120_1600_7_1_78_78 count=1712 rows=7 cols=1 M7 {32 500} M8 {54 1600} V7 7 {32 32}

(sizes in nm). Of the 32 spare clusters, 21 stand in the strip beside the
slices and leave their flop sites empty, so the top has 22 spare flops in 11
clusters of the south block, which took the nearest of 50 ungated leaves,
the farthest 43.6 um from its leaf driver. ``scripts/spare_check`` passed on
T37's placement (1.002% of the cell area) and refused each of its five bad
copies, the new one with ``FAIL names: spare_11_8 is a flop in the strip
beside the slices, which holds no register``. On the slice's placement the
strip case is not made, since the slice has no strip, and the other four
were refused.

T38, the top on S29 (stopped at detailed route)
-----------------------------------------------

T38 started the top on S29's views with 12 threads and reached global route
in 17 minutes with no overflow (M7 0.47%, M5 10.41%). The tree stage hung
the 22 spare flops on the nearest of 49 ungated leaves (the farthest 43.8 um
away) and padded the spine's registers from 292.8 ps to 477.9 ps against the
slices' 449.3 ps. It was stopped at the start of detailed route, since the
slice's ECO stage changes its views and the top is laid out again on them.

S29E, the slice's ECO
---------------------

The ECO stage (``flow/common/final_eco.tcl`` at ``b0824e7``) ran on S29's
route of every net with 8 threads. On the extracted wires it found 49 nets
over 70% of the slew limit, since its slew margin was 30%, and the one
setup endpoint:

.. code-block:: text

   worst slack max -1.20
   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0038] Inserted 84 buffers in 44 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO FLW-1042] the ECO added or changed 91 cells
   [INFO FLW-1043] 141 nets to route
   [INFO DRT-0199]   Number of violations = 1075.   (then 169, 139, 1 and 0)

The incremental route ended clean with no DRT-1231, and the ECO read +6.73 ps
of setup and +10.31 ps of hold on the extracted result. The views were
written again from it. Its first sign-off was stopped after 18 checks to
remove the slice's ``equiv`` pending row, which had nothing under it, and a
second, with ``--record``, passed every check but one:

.. code-block:: text

   SIGNOFF FAIL iopmp_slice (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail cell_power_mw: 3.4612 (at most 3.428)
   fail cell_area_um2: 2565.7 (at most 2564.2)
   fail setup_slack_ns: 0.006735 (at least 0.01)

Setup was +6.7 ps and hold +10.3 ps, and ``drc`` (36 of 176 windows),
``equiv``, ``clocks``, ``electrical``, ``mutants`` and ``ir`` passed. Only
release 2.0's goals failed. The 84 buffers for nets that sign-off had
passed cost about 11 um2 of cell area and the area goal, and the 5 ps setup
margin left the setup goal of +10 ps unmet. S26, with its spare flops on
leaves, had 3.378 mW of cell power, so some of the 0.08 mW more may also come
from the spare flops on the ungated tree, which this run does not separate.
The ECO's margins were then set to 10% for slew and capacitance and 10 ps for
setup, since it reads the wires as sign-off does (S29F).

T39, the top on S29E (stopped at detailed route)
------------------------------------------------

T39 started the top on S29E's views with 12 threads and reached global route
with no overflow at the same figures as T38. Its detailed route was still
in the router's first pass after 30 minutes when it was stopped, since the
slice's ECO was run again and changes the views once more.

S29F, the slice's ECO at 10% and 10 ps
--------------------------------------

The ECO stage ran again on S29's route of every net at ``2e005d0``, with 10%
slew and capacitance margins and a 10 ps setup margin. It found no net over
the slew margin and six setup endpoints, resized six cells (two up, four to
a faster flavour) and routed 21 nets clean (198, 103, 102 and 0 violations)
in about 14 minutes, for +11.8 ps of setup and +10.3 ps of hold on its
extraction. Sign-off with ``--record`` passed every check but one:

.. code-block:: text

   SIGNOFF FAIL iopmp_slice (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail cell_power_mw: 3.4458 (at most 3.428)
   figures: ... cell_area_um2=2553.4 power_mw=15.725 setup_slack_ns=0.011804 hold_slack_ns=0.010256 ... cell_power_mw=3.4458

Every register was proved, ``clocks``, ``electrical``, ``drc`` (36 of 176
windows), ``lvs``, ``mutants`` and ``ir`` passed, and setup and cell area
now meet release 2.0's goals. Cell power is 0.018 mW over its goal. S26 had
3.378 mW with its spare flops on leaves behind clock gates, and S27 3.4351
with them on ungated leaves, so the spare flops on ungated clocks, which
``equiv`` needs, cost about as much as the goal's margin. This run does not
separate the tree builder's share from the flops' own clock pin power. The
miss stands under ``iopmp_slice:goals``.

Own checks on S29F: ``make scan-slice`` (one chain of 1,035 flops, 200 bits
compared, 0 wrong; the cut chain refused), ``scripts/spare_check`` (passed;
four bad copies refused, the strip case not made at the slice).

No top was laid out on S29F, so the top's figures, its flat timing and its
pending rows are still T36's. The top on main's flow with the 7-row stacks,
no spare flops in the strip, ungated leaves for its spare flops and the ECO
stage (T38, T39) reached global route with no overflow and was not routed
to the end.

T40, the top on S29F
--------------------

T40 is the top from its synthesis on S29F's routed views, with main's flow
at ``fd481e5`` and 12 threads. It reached global route with no overflow (M5
10.41%, M7 0.47%). The tree stage held the 22 spare flops and the 8 slice
clock pins out of the tree, then hung the spare flops on the nearest of 49
ungated leaves (farthest 43.8 um from its driver), and padded the spine's
registers to 477.9 ps against the slices' 449.7 ps. The detailed route took
1 h 58 min and ended clean.

The final stage's repair then stopped with GRT-0703 in its first setup move:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: final_repair.tcl, 78 GRT-0703

The repair tries to remove a buffer first, which merges the global routes
of the buffer's two nets. The slice's repair already skips buffer removal,
so the top's does too since ``70fe39c``. With that, the repair resized 53
cells and added 104 slew buffers, 11 resizes for setup and 32 hold buffers
(200 cells changed), and its extraction read +40.1 ps of setup and +10.0 ps
of hold. The route of every net then took 7,279 s and left no violation.
The flow's extraction after the fill read +21.6 ps of setup and +11.7 ps of
hold.

The ECO stage found 13 slew violations, added 12 buffers, resized one cell
and found no setup endpoint, then stopped in its route of 25 nets:

.. code-block:: text

   [ERROR DRT-1231] Pin u_arbiter/issue_slot_data\[35\]$_DFF_P_/SE does not have access point
   [ERROR FLW-1044] ECO route stopped: DRT-1231

The stage routes the stopping pin's net again, but it read the pin from the
run's log, which the piped output had not yet reached, so it found no pin
and gave up at the first stop. It now keeps the router's messages with
``utl::teeStringBegin`` and reads the pin from them.

The top's sign-off (``signoff run signoff/iopmp.toml -j 8 --record``) ran on
the final stage's database, before the ECO stage, since the GDS of that
stage was in place. Every check that ended before the figures were taken
passed, except two whose only failures are pending rows that T40 no longer
needs and one open miss:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed
         fail pending/registers: nothing fails under the pending row iopmp:equiv:registers: remove the row
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst wire3721/A 0.3625 ns (at most 0.32), g_pair[3].u_broadcast/_217_/Y 0.352 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row iopmp:clocks: remove the row

Every register of the top is proved, spare flops included, and the clock
tree meets its slew limit, so both rows are removed. The timing reports
give +21.6 ps of setup at SS (``u_source_table`` rows from the main reset
synchronizer) and +12.1 ps of hold at FF (ring inputs), against T36's +15.6
and +2.9. ``slack``, ``corners``, ``parasitics``, ``power``, ``ir``, ``lvs``,
``routing``, ``grid``, ``crossings``, ``bench``, ``gatesim``, ``coverage``,
``sdc`` and ``constrained`` passed. ``drc`` (393 sampled windows),
``mutants``, ``levels`` and ``goals`` had not ended when the figures were
taken, so the run gave no SIGNOFF line and recorded nothing in
``runs/signoff.csv``.

Own checks on T40: ``scripts/cell_checks`` passed with its bad case refused
(938 hold buffers, 2.00% of the top's 3,872.7 um2 of cells; flat 2.14%;
channels 10.8 um), ``scripts/spare_check`` passed at both levels with the
bad cases refused, and ``scripts/xcheck`` passed with its bad case refused.
``make scan-top`` did not run, because it waits for the ECO stage. The
slice's sign-off, run again on S29F beside the top, gave the same result as
before (27 passed, open: goals).

The ECO stage's second attempt, with the pin's net routed again, was still
running when the figures were taken, so T40E has no database, and the
slew misses stay under ``iopmp:electrical``.

``scripts/flat_timing`` on T40 (before its ECO stage) with S29F, goals
+10 ps and +5 ps, failed with 5 misses against T36's 14. Every clock target
is met, and the misses are pair 3's slice inputs and the setup goal:

.. code-block:: text

   clock func SS: clk insertion 563.2 ps, margin 31.8 to 595; spread 88.5 ps, margin 11.5 to 100; across the slices 88.5 ps, margin 11.5 to 100; inside a slice 78.9 ps, margin 1.1 to 80
   port budgets func SS: latest arrival margin -22.2 ps at u_slice_7/check_last[3], latest departure margin 3.6 ps at u_slice_7/result_lanes[7]
   clock func FF: clk insertion 369.4 ps, margin 225.6 to 595; spread 87.1 ps, margin 12.9 to 100; across the slices 48.6 ps, margin 51.4 to 100; inside a slice 39.5 ps, margin 40.5 to 80
   port budgets func FF: earliest arrival margin 2.0 ps at u_slice_0/check_first[1], earliest departure margin 40.6 ps at u_slice_1/result_lanes[9]
   MISS func SS: worst setup slack 5.4 ps is under the goal of +10.0 ps
   MISS func SS: u_slice_7/check_last[3] gives latest 652.2 ps against the slice's budget of 630.0 ps, 22.2 ps over

The other three budget misses are ``u_slice_6/check_last[3]`` (20.5 ps),
``u_slice_6/entry_data[36]`` (20.1 ps) and ``u_slice_7/entry_data[36]``
(18.4 ps). Flat hold is +10.3 ps at FF, and the worst flat setup path ends
at ``u_slice_6/u_input/u_entry_gate/u_icg/ENA``. The bad case of the
script was not run on T40.
