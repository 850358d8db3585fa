Release 2.0: baseline and recovery
==================================

Release 2.0 is a new layout of release 1.1's function. Its base is main at
``cc00e11``: release 1.1's patches applied to the RTL, the model and the
testbench, the testbench and model frozen, and the slice's limits without
the 3 mW that they added to each SRAM. The baseline is that base built with
release 1.0's flow and signed off under the corrected limits. Every recovery
change is judged against it, first at the clock tree stage for hold buffers
and at global route for power, before any of it is routed.

Baseline slice (S13)
--------------------

The slice's RTL and flow inputs at ``cc00e11`` are those of S12, so the
stage keys of S12's build matched and no slice stage ran again. S13 is
S12's database signed off under the corrected limits (``signoff run
signoff/iopmp_slice.toml``, 8 minutes):

.. code-block:: text

   figures: ... cell_area_um2=2564.2 wire_length_um=1.8161e+05 power_mw=16.095 period_ns=0.937
            setup_slack_ns=0.013194 hold_slack_ns=0.007757
   SIGNOFF FAIL iopmp_slice (not signed off): 28 passed; failed: record

The one failure is ``record``: ``runs/signoff.csv`` holds S12's power of
28.132 mW, counted under the old limits. Every other check passed. The IR
drop fell from 0.285% to 0.258% (1.806 mV) with the lighter load.

``scripts/power_breakdown`` splits the sign-off run's power by unit and by
cell class from its per-instance table (TT, the workload's activity):

.. list-table:: S13 power (mW)
   :header-rows: 1

   * - group
     - mW
     - unit or class
     - mW
   * - ``clock_power_mw``
     - 0.953
     - lanes, four stages
     - 1.250
   * - ``sequential_power_mw``
     - 0.738
     - rest of the stages
     - 0.549
   * - ``combinational_power_mw``
     - 2.118
     - slot registers, four stages
     - 0.709
   * - ``macro_power_mw``
     - 12.286
     - input register
     - 0.149
   * - ``leakage_power_mw``
     - 0.528
     - slice level: clock tree 0.783, repeaters 0.235
     - 1.037
   * - cell power
     - 3.809
     - SRAM wrappers: SRAMs 12.286, clock branches 0.103, buffers 0.013
     - 12.401

Each SRAM draws 2,867.8 uW of clock power (1.345 pJ on each edge) and
128.9 uW of leakage. The timer charges 0.04 to 0.08 uW to its input pins,
which is the energy of ``we_in`` and ``ce_in`` alone. The view also gives
0.013 pJ for each toggle of each ``wd_in`` and ``addr_in`` bit, which the
sign-off power figure does not include: at the workload's activity it comes
to 131 to 230 uW on ``wd_in`` and 21 uW on ``addr_in`` for each SRAM, 0.80
mW a slice. The nets that drive ``wd_in`` draw 93 uW a slice, and their
drivers 33 uW more across the four input buses. The write data follows
every row that a check reads, which is the cause.

Baseline top: clock tree stage and global route
-----------------------------------------------

The top's synthesis changed with the page rule, so the whole top ran again
(T28). Its clock tree stage repaired 3,144 hold endpoints with 4,211
BUFx2 buffers, and global route 255 more with 238. A second run of T28's
clock tree stage with one ``write_db`` added before the repair, which
repeated the same counts, gave the database for the scan hops before the
repair (``scripts/scan_hops``, FF, shift mode, placement wires):

.. code-block:: text

   hops             count  below 15 ps  below 0  worst_ps
   all hops         4178   2375         474      -25.7
   within one leaf  713    0            0        15.5
   between leaves   3465   2375         474      -25.7

Every hop inside a leaf keeps the margin, and every miss is a hop between
leaves. ``scripts/hold_classes`` on T27's routed top, the same flow on
release 1.0's RTL, put 3,145 of its 4,594 hold buffers on scan inputs, 1,341
on the port buffers' registers, 107 elsewhere (73 in the ring node) and one
on a slice input. The worst port buffer path starts at a request input,
whose hold is counted from the register nearest the spine's mean clock
arrival (266.7 ps at FF), and ends at a register clocked at 302.7 ps behind
a gated subtree.

Baseline top to GDS (T28)
-------------------------

T28 was built by ``make views-slice gds-top`` in a clone of ``cc00e11`` with 8
threads. A first detailed route was killed by the machine's out-of-memory
killer after 21 minutes, while other jobs held about 17 GB beside it, and
the route ran again in 77 minutes. The final stage repaired 75 cells, and its
route with the untouched wires kept stopped as in T22 to T27, after 56
minutes:

.. code-block:: text

   [INFO FLW-0972] the repair added or changed 75 cells and removed 0
   [INFO FLW-0974] 1649 nets to route after the repair, the rest keep their wires
   [ERROR DRT-1231] Pin u_arbiter/issue_addr\[24\]$_DFF_P_/SI does not have access point
   [INFO FLW-0977] wires of 28279 nets cleared, every net is routed again from its guides

The route of every net then took 81 minutes and ended clean (7,807, 1,418,
963, 9 and 0 markers by pass), and the flow's final report gave +25.7 ps of
setup and +11.0 ps of hold. The own cell checks passed, with 4,495 hold
buffers, 7.62% of the top's 4,298.6 um2 of cells.

``signoff run signoff/iopmp.toml -j 12`` on T28 took 62 minutes, 43 of them in
DRC:

.. code-block:: text

   figures: ... cell_area_um2=4298.6 wire_length_um=6.0213e+05 power_mw=136.3 period_ns=0.937
            setup_slack_ns=0.025682 hold_slack_ns=0.011055
   SIGNOFF FAIL iopmp (not signed off): 27 passed; failed: levels, record

``record`` fails on the block's power, 136.3 mW against release 1.1's 232.68
under the old limits, and ``levels`` fails because S13's own report fails on
its ``record``. Every other check passed, DRC, LVS and routing included. The
block's power fell by 96.4 mW, the 12 mW a slice that the old limits added,
and the static IR drop is 0.86% (6.04 mV) against release 1.1's 1.51%. The
spine's cell power (``power_mw - macro_power_mw``) is 7.542 mW: clock network
3.372, flops 1.798, repeaters 1.352, other logic 0.646 and the 4,495 hold
buffers 0.374. ``runs/signoff.csv`` was not recorded again, since release
2.0 will change these figures.

``scripts/flat_timing`` on T28's and S13's sign-off output, with release
2.0's goals of +10 ps setup and +5 ps hold (``--setup-goal 10 --hold-goal
5``, 4 threads), found one miss, a slice output over its budget:

.. code-block:: text

   MISS func SS: u_slice_6/result_entry[60] gives latest 157.6 ps against the slice's budget of 160.0 ps, 2.4 ps over
   setup_slack_func_SS_ps=33.8   hold_slack_func_FF_ps=7.8
   clk_insertion_max_func_SS_ps=541.7   clk_spread_func_SS_ps=68.2   clk_spread_func_FF_ps=62.1
   slice_input_budget_margin_func_FF_ps=0.2   slice_output_budget_margin_func_SS_ps=-2.4

Both slack goals hold flat. The slice's output budget at SS and its input
budget at FF (0.2 ps left) are the tightest figures, which release 2.0's top
tree moves.

``scripts/hold_classes`` on T28's routed database at FF, with its extracted
parasitics and the slice's fast view, counted its 4,495 hold buffers by
class:

.. list-table:: T28's hold buffers by class (FF, extracted)
   :header-rows: 1

   * - Class
     - Buffers
     - Area um2
     - Worst hold
     - Endpoints mostly in
   * - scan input
     - 2,983
     - 217.5
     - 11.7 ps
     - source table 1,659, merge 267
   * - port buffer register
     - 1,311
     - 95.6
     - 14.0 ps
     - the four port buffers, 259 to 382 each
   * - slice input
     - 72
     - 5.3
     - 18.5 ps
     - slice 0, 61
   * - other
     - 129
     - 9.4
     - 11.1 ps
     - ring node 86, delay line 28

The worst port buffer path launches at a register clocked at 264.7 ps and
captures at one clocked at 296.5 ps, behind a gated subtree; the worst scan
hop captures at a merge register behind a leaf pad, at 313.9 ps against a
launch at 258.0 ps.

.. list-table:: Release 1.1 against the baseline
   :header-rows: 1

   * - Figure
     - Release 1.1 (S12, T27)
     - Baseline (S13, T28)
     - Reason for the difference
   * - slice power, cell power
     - 28.13, 3.84 mW
     - 16.10, 3.81 mW
     - 3 mW a SRAM no longer added; same database
   * - block power, spine cell power
     - 232.68, 7.62 mW
     - 136.30, 7.54 mW
     - the slices' 96 mW; the page rule in the RTL synthesized anew
   * - top setup, hold
     - +33.8, +10.2 ps
     - +25.7, +11.1 ps
     - a new synthesis and layout of the top
   * - top cells, hold buffers
     - 4,306.6 um2, 4,594 (7.78%)
     - 4,298.6 um2, 4,495 (7.62%)
     - the same
   * - IR drop at the top
     - 1.51%
     - 0.86%
     - the lighter SRAM load

Recovery at the clock tree stage and global route
-------------------------------------------------

Each trial ran from T28's placed database in a folder of its own, to global
route, with 3 threads. Power is TT on the workload activity of the sign-off
run named, annotated by pin name (``make power-top`` and ``make
power-slice``), so a trial that synthesizes again is compared by its clock
and sequential groups only.

T29 stitches the chains again along the built tree (N3), recovers power by
downsizing, and repairs hold in two calls (N4). T30 adds the sizing of clock
buffers to their loads and leaves the leaves of request registers unpadded.
T31 sizes only the leaf buffers.

.. list-table:: Top trials at global route (T27's activity for power)
   :header-rows: 1

   * - Run
     - Hold cells
     - Hold area (um2)
     - Cell area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Spine cell power (mW)
   * - T28
     - 4,449 BUFx2
     - 324.7
     - 4,497.8
     - +6.0
     - +12.6
     - 7.78
   * - T29
     - 311 HB4xp67, 518 BUFx2
     - 69.9
     - 4,124.9
     - +3.4
     - +9.1
     - 7.16
   * - T30
     - 311 HB4xp67, 452 BUFx2
     - 65.1
     - 3,968.5
     - -0.6
     - +14.7
     - 6.58
   * - T31
     - 312 HB4xp67, 490 BUFx2
     - 67.9
     - 4,018.5
     - +4.1
     - +7.8
     - 6.89

The restitch left 125 of the 4,178 hops under the margin and 2
under zero, against 2,375 and 474, with 3,407 hops inside one leaf. The
chain's wire between flops grew from 13,052 to 19,730 um. Power recovery
downsized 1,626 cells in their own threshold flavour and undid 643 swaps of
flavour alone, which the repair makes and which save nothing at TT. In
T30, 1,018 of 1,187 clock buffers went from BUFx12f to BUFx4f, and the
spine's latest register moved from 531.2 to 544.8 ps at SS. T31, which is
main's flow, sizes 681 of the 773 leaf buffers to BUFx4f and 23 to BUFx6f,
keeps the latest register at 521.1 ps, and brings the spine's cell power to
6.89 mW, 11.4% under T28's at global route. Leaving the leaves of the
request registers unpadded (11 leaves in T31) changed little, because most
of those registers sit behind gated subtrees that the tree builder made
deeper than the ungated leaves, and the port buffer class is still fixed by
delay cells.

.. list-table:: Slice trials at global route (S13's activity for power)
   :header-rows: 1

   * - Run
     - Change
     - Cell area (um2)
     - Setup SS (ps)
     - Spread SS (ps)
     - Clock group (mW)
     - Cell power (mW)
   * - S13
     - baseline
     - 2,620.4
     - -5.9
     - 41.9
     - 1.01
     - 3.63
   * - S14
     - BUFx4 as the only tree buffer
     - 
     - 
     - 
     - 
     - 
   * - S15
     - BUFx4f as the sink buffer, the repair's power recovery as it is
     - 2,632.7
     - -6.4
     - 42.2
     - 0.99
     - 3.62
   * - S16
     - BUFx4f as the sink buffer alone
     - 2,627.8
     - -6.0
     - 43.4
     - 0.99
     - 3.61
   * - S17
     - every clock buffer sized, recovery in the cell's own flavour, hold
       in two calls
     - 2,620.8
     - -9.8
     - 39.3
     - 0.72
     - 3.35
   * - S18
     - S17 with the write data held on cycles without a write (RTL)
     - 2,597.6
     - -10.2
     - 70.5
     - 0.69
     - 
   * - S19
     - S18 with a slew of 30 ps for the sizing
     - 2,582.0
     - -17.8
     - 69.9
     - 
     - 
   * - S20
     - S18 with only the leaf buffers sized
     - 2,598.7
     - -0.8
     - 45.8
     - 0.81
     - 

S14 stopped in the clock tree stage on a report command, after the tree
builder's arrivals had moved from a median of 243.2 to 330.7 ps and the
repair had found 67 setup endpoints and inserted 1,026 hold buffers, so BUFx4
alone was dropped. In S15, 1,062 of the 1,466 cells that the power recovery resized
only changed flavour, and the cell power fell by 0.4%. Sizing every level of
the slice's tree in S17 took 0.29 mW out of the clock group but added 36 ps
of insertion, and with S18's netlist the spread reached 70.5 ps. A lower
slew of 30 ps for the sizing (S19) left the spread at 69.9 ps and the setup
slack worse, so the spread comes from sizing every level, whose subtrees
have different depths. S20 sizes the leaves alone and keeps the spread near
S13's. S18 and S20
synthesize again, so the pin names of S13's activity no longer fit their
combinational cells, and their cell power waits for a sign-off run with its
own activity. The write data held still takes the 93 uW of its nets and most
of its drivers' power out of the cell power, and the 0.71 mW that the view
charges to ``wd_in`` out of the SRAMs' real power. The testbench, its
mutants and coverage pass on the changed RTL (``signoff run
signoff/iopmp_slice.toml --only design,bench,mutants``): the control draw is
15 of 20, as before, and sign-off set aside four mutants that change only a
RAM's idle pins.

Release 2.0's flow to GDS: S21 and T32
--------------------------------------

S21 and T32 are the first slice and top built to the end with release 2.0's
flow, spares and final stage included, by ``make route-slice``, ``make
gds-slice`` and ``make views-slice gds-top`` with 8 threads in an empty
build folder. The flow is ``1ee40c4`` for S21 and ``8b8d228`` for T32, whose
tree stage first stopped at ``1ee40c4`` (FLW-1001: the restitch traced no
further than six repeaters, and the hop from chain 0's last spare flop to its
port had more).

The slice reached its routed database in 70 minutes (detailed route 19
minutes). Its final stage:

.. code-block:: text

   extracted before the repair: setup -1.79 ps, hold +4.24 ps
   repair cells_changed 46 cells_removed 0 nets 194     (105 of them untouched nets with M2 over a changed cell)
   round 1 nets 194 router_s 688    router's last pass 2 violations, check 45 markers
   round 2 nets 80 router_s 550     router's last pass 51 violations, check 63 markers
   [INFO FLW-1022] round 2 left 63 markers against 45 before it, so every net is routed again
   round all nets 24546 router_s 1254
   method full  nets_rerouted 24546  router_s 2492
   extracted after the stage: setup -2.90 ps, hold +7.89 ps

The held rounds did not converge, and the route of every net moved the
slack that the repair had made (+16.9 ps on its estimates) to -2.9 ps. A
first start of the stage, which also routed every net with a wire within 0.5
um of a marker, gave round 2 1,075 nets and 14,750 violations in the
router's first pass, and was stopped.

Every one of round 1's 45 markers lies between a routed net and a held one:
16 corner spacings on M2, 18 end-of-line keep-outs on M4 and M5, 4
end-of-line spacings on M4 and M5, and 7 others. M3, whose held line ends
carry guard shapes, has one. The router applies no end-of-line or corner
rule between its wires and special wiring, so it finishes a round clean
against held wires that the check, with every wire regular, then meets.
Guards on the held M4 and M5 line ends as well, tried on S21's repaired
placement with 3 threads, moved the markers of round 1 as follows:

.. list-table:: Round 1 on S21's repaired placement by guard set
   :header-rows: 1

   * - Guards on held line ends
     - Router's last pass
     - Markers on routed nets
   * - M3: 13 nm longer, caps 3 nm wider (the flow)
     - 2
     - 45
   * - and M4, M5: 24 nm longer, caps 17 nm wider
     - 119
     - 33
   * - and M4, M5: 24 nm longer, caps 1 nm wider
     - 249
     - 40
   * - either of the two with caps on M2 as well
     - 628 and 737 after 4 and 5 passes, stopped
     - not checked

The stage was first tried in a clone of ``cc00e11`` with its scripts, on
routed databases of the base flow. There the slice's repair changed 21 cells
and the rounds converged: 59 nets and 9 markers, 7 nets and 4, 2 nets and
none, 1,151 s of router time in all. The top's repair changed 38 cells, and
four rounds of 153, 59, 55 and 57 nets left 60, 58, 67 and 79 markers. On
the top, from that trial's round 4 database, a round that also
routed every net with a wire within 0.5 um of a marker (959 nets) finished
clean in the router's session after 827 s, and the check found 120 markers
on routed nets against the 79 of the round before. A round with the
untouched wires kept regular instead of held met 11,962 violations in the
router's second pass with 19.7 GB in use, and was stopped.

S21's sign-off (``signoff run signoff/iopmp_slice.toml -j 4``, 18 minutes):

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.002896 ns (at least 0), g_stage[3].u_stage/u_sram/u_ram/rd_out[224]
                 to g_stage[3].u_stage/tail[1]$_DFF_P_/D; 1 of 3110 endpoints miss
   FAIL  goals   fail cell_power_mw: 3.59 (at most 3.428)
                 fail cell_area_um2: 2577.2 (at most 2564.2)
                 fail setup_slack_ns: -0.002896 (at least 0.01)
   FAIL  record  fail power_mw: 15.871, recorded as 28.132 (within 0.563)
   SIGNOFF FAIL iopmp_slice (not signed off): 26 passed; failed: slack, goals, record

Every other check passed, DRC, LVS, routing, IR drop (0.269%), the bench,
mutants, coverage and the gate-level runs included. Hold is +9.1 ps.

.. list-table:: Slice cell power on its own workload (TT, mW)
   :header-rows: 1

   * - Group
     - S13 (baseline)
     - S21
   * - clock
     - 0.953
     - 0.832
   * - sequential
     - 0.738
     - 0.777
   * - combinational
     - 2.118
     - 1.981
   * - cells (``power_mw - macro_power_mw``)
     - 3.809
     - 3.590 (94.3%)
   * - SRAMs
     - 12.286
     - 12.281

S21's 2,577.2 um2 of cells hold 25.9 um2 of spares (16 clusters, 192
cells, 1.005% of the cell area; ``scripts/spare_check`` passes on the final
database), so the slice's own cells take 2,551.3 um2. The 32 spare flops add
to the sequential group.

T32 reached global route at ``8b8d228`` with these figures from the flow's
logs and the own scripts:

.. code-block:: text

   [INFO FLW-1006] chain scan_in[0] after: 4107 hops, 190 under the 15 ps margin, 4 under 0, worst -581.1 ps
   [INFO FLW-1009] 685 of 792 clock buffers from BUFx12f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   [INFO FLW-1008] power recovery: 1620 cells downsized in their own flavour, 546 swaps of flavour alone undone
   global route: repair_timing -hold_margin 15 inserted 1357 hold buffers
   spare_check: 32 clusters, 51.79 um2, 1.305% of 3,967.7 um2 of cells, every check passed

``scripts/hold_classes`` on T32's global route (FF, placement wires) counts
2,111 hold cells against T31's 802: 217 on scan inputs, 420 on port buffer
registers, 1 on a slice input and 1,473 in the other class, 928 of them into
the source table's and 417 into the sequencer's ungated registers, whose
worst path captures at 378.2 ps against a launch at 263.7 ps. The cause is
the spare flops: placed on the root clock net, the top's 64 joined the
ungated register tree, whose sinks grew from 391 to 455, and the builder
made it 6 to 7 levels deep with 287 um of wire a sink, where the trials from
T28's placement had 2 to 3 levels and 72 um. The flow at ``79f23c0`` holds the spare flops off the clock while the
tree is built and then puts each on the register leaf whose driver is
nearest (``flow/common/spare_clock.tcl``).

T33 and S22 are that change's trials, the tree stage and global route run
from T32's and S21's placed databases with 4 and 3 threads (the ORFS steps
called directly in a folder of their own; the scripts carried one more
branch, for clock gate cells, which found none, since the flow bars them):

.. code-block:: text

   T33 [INFO FLW-1026] 64 spare flops on the nearest of 140 leaves, the farthest 456.4 um from its leaf driver
       clk_regs: 391 sinks, depth 2 to 3, 72.1 um of wire a sink
       hold cells: tree stage 2 + 101, global route 89 (T32: 93 + 59, then 1,357)
       hold_classes at global route: 774 (scan 225, port buffer 371, slice input 65, other 113)
       spare_check passes, 1.337% of the cell area
   S22 [INFO FLW-1026] 32 spare flops on the nearest of 15 leaves, the farthest 41.8 um from its leaf driver
       hold cells: tree stage 83 + 420, global route 35 (S21: 95 + 345, then 20)
       spare_check passes, 1.007%

``scripts/cell_checks`` on S21's final database with T33's global route
passes, with 774 hold cells taking 1.70% of the top's cell area; its
``--bad`` run refused every case, the new one among them (``bad case: 1524
hold buffers (HB4xp67_ASAP7_75t_R) added`` and ``FAIL top_hold_goal: 2298
hold buffers take 5.49% of the top's cell area``). On T28's final database
the goal fails as it should, with 4,495 hold buffers and 7.62%.

T32's detailed route took 70 minutes and ended clean. Its final stage's
repair started from -10.71 ps of setup and +6.17 ps of hold on the extracted
wires, fixed 195 slew violations with 208 buffers in 158 nets, then left
setup at -66.8 ps on ``scan_out[0]`` on its estimates, and added 61 hold
buffers: 380 cells changed, and 1,039 nets (349 of them untouched nets with
M2 over a changed cell) went to round 1:

.. code-block:: text

   round 1 nets 1039 router_s 1084    router's last pass 83 violations, check 176 markers
   round 2 nets 249 router_s 729      check 193 markers
   [INFO FLW-1022] round 2 left 193 markers against 176 before it, so every net is routed again

The route of every net started at 19:16 and was still running when these
records were written, so T32 has no final database, sign-off or flat timing.

The top's farthest spare flops hang on leaves up to 456 um away, and their
clock pins see up to 182 ps of slew on placement wires, against the 40 ps
to which the flow sizes its leaf buffers; a leaf buffer of their own near such clusters is not made
yet. T34, a trial of the other way from the same placement, put the spare
flops on a net of their own below one buffer at the clock pin and let the
tree builder make their tree: it built 6 levels with 510 um of wire a sink
and no leaf buffer, the spare flops' clock pins saw up to 301 ps of slew,
and the hold repairs inserted 318 + 39 cells in the tree stage and 12 at
global route, against T33's 103 and 89. The flow keeps T33's way.

Held nets as fixed wires
------------------------

The router reads a net whose wire starts with a path of type ``FIXED`` as a
fixed net. It never rips one up, and its checks treat the net's shapes as
regular wires, so every spacing, end-of-line and corner rule applies between
them and the nets being routed. From ``b9f64b2`` on, each held net's wire
starts with an empty ``FIXED`` path (one point, no shape), and every held
wire is put back from a copy after the round. A held round ends at pass 20,
before the first of the router's passes (23) that rip up nets by their
nearness to a marker, which were not tried with fixed nets.

Round 1 on S21's repaired placement (194 nets, 4 threads), against the
special wiring of S21's own round 1:

.. code-block:: text

   special wiring  router's last pass 2 violations   check: 45 markers on routed nets    8 threads  688 s
   fixed wires     passes 0 to 6: 1,560, ..., 4, 2, 2, 0 violations
                   check: 5 markers on routed nets, all on one net (net2213, M3 spacing and
                   end-of-line to itself), 3 nets for round 2                          4 threads  1,449 s

The price is the router's time. With fixed wires, the first three passes
visit every tile of the die and check every regular wire in it, so the
slice's first pass took 36 minutes of processor time against 15 with special
wiring. On
T32's repaired top (1,039 nets, 8 threads), the first pass took 21 minutes
and left 9,985 violations, 2,286 of them shorts and 2,600 end-of-line
keep-outs on M3, and the round was stopped. Holding only the nets near the
routed nets' guides as fixed wires, and the rest as special wiring, was
tried too, but at 2 um it still took 20,054 of the slice's 24,352 held nets
and 21,847 of the top's 25,538, and near the markers of T32's round 1, 13,588;
it was dropped. The top's round is therefore as long as its repair is wide,
and the top's repair is made smaller at its cause, below.

T32's slews after detailed route
--------------------------------

The extraction of T32's routed top (slow corner, the flow's parasitics of the
final repair) shows 151 slew violations, where repair had found 38 at global
route. Of these, 68 are D pins of source table rows behind load-splitting
buffers (up to 601 ps, on nets of up to 89 sinks and 291 um of M2 to M4, whose
global route estimate was 783 ps after the hold repair of T32's tree), 43 are
outputs of the first broadcast copy into its slice pair, and most of the rest
are inputs of repair's long-wire buffers. The final repair fixed them with
208 buffers in 158 nets, which made most of its 380 changed cells and 1,039
routed nets. From ``06e7b74`` on, the top's repair keeps the slice's 20% slew
margin.

Slice power: dummy loads and delay buffers
------------------------------------------

In S21's sign-off power, the clock tree's 163 buffers draw 0.67 mW. Each
BUFx12f draws about 6 uW of internal power on the ungated clock, nine of them
are the tree builder's delay buffers (88 uW with their wires), and its 85
dummy loads, inverters and buffers on leaf nets with no output, draw 45 uW of
their own besides the charge of their inputs. S23 and S24 are trials from
S22's placement (the tree stage and global route with 3 threads), with
power on S21's activity and timing on global route estimates:

.. list-table:: Slice trials at global route (S21's activity for power)
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Setup SS (ps)
     - Flop spread SS (ps)
     - Clock group (mW)
     - Cell power (mW)
   * - S22
     - ``79f23c0``
     - 538
     - -0.05
     - 50.3
     - 0.857
     - 3.407
   * - S23
     - no dummy loads, delay buffers sized like leaves
     - 479
     - -0.39
     - 71.3
     - 0.728
     - 3.275
   * - S24
     - no dummy loads
     - 529
     - -1.12
     - 56.7
     - 0.770
     - 3.318

The spread is taken over the 1,007 flops that are neither spares nor behind
a clock gate's own pin. The sized delay buffers bring stage 1's domain
registers 14 ps later, at 326.0 ps. S23's saving, 0.132 mW, is the flow from
``06e7b74`` on; on S21's 3.590 mW it would leave the slice about 0.03 mW
over its goal.

S25: the slice with fixed held wires
------------------------------------

S25 is the slice built by ``make views-slice`` with 6 threads in the main
build folder, from synthesis, at ``06e7b74`` to the end of detailed route
and at ``b9f64b2`` in its final stage, whose third check ran at ``a9d901c``.
It took 78 minutes from synthesis to views, 25 of them in detailed route.
The tree stage inserted 152 + 301 hold buffers and global route 26, as in
S23. The final stage:

.. code-block:: text

   extracted before the repair: setup -7.92 ps, hold +10.06 ps
   repair cells_changed 97 cells_removed 0 nets 298   (19 buffers for 11 slew violations; 109 untouched nets
                                                      with M2 over a changed cell)
   repair's estimate: setup +15.21 ps
   round 1 nets 298 router_s 839 held_changed 0       router: 1,465, 55, 22, 2, 2, 0 violations
   round 1 markers 24 next 12 near 4
   round 2 nets 12 router_s 649 held_changed 0
   round 2 markers 9 next 2 near 0
   round 3 nets 2 router_s 655 held_changed 0
   round 3 markers 0 own 9 next 0 near 0
   method held  nets_rerouted 304  router_s 2143
   extracted after the stage: setup +15.23 ps, hold +10.04 ps

The held nets kept their wires, and the extracted slack after the stage
equals the repair's estimate. Of round 1's 24 markers, 22 were markers of
one routed net against its own wire, which the router does not report, on
two nets that kept them through round 2. Markers of that kind make 271 of
the 300 markers between untouched nets in the same check, so from
``a9d901c`` on the check leaves them to sign-off as it does markers between
untouched nets; round 3's check, the first at that commit, counted 9 such
markers and none other. With that rule from round 1 on, the stage would
have routed 298 nets and then the 4 nets of two corner-spacing markers.
Each round costs at least 10 minutes however few its nets, because the
router's first three passes visit every tile of the die with fixed nets in
it.
