Runs
====

Each row is one run of the flow or of a sign-off check that decided
something. Slack is the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps
of setup uncertainty unless marked. Before the clock tree, clocks are ideal and
hold is not meaningful. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - slice
     - ``299cd8e``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,417.2 (22,547 cells)
     - :doc:`stage_count`
   * - S2
     - slice
     - ``299cd8e``
     - detailed placement
     - +104.1
     - 0
     - 
     - 
     - 
     - 
     - :doc:`slice_place`
   * - S3
     - slice
     - ``299cd8e``
     - detailed placement
     - +54.8
     - 0
     - 
     - 
     - 
     - 2,440.4
     - :doc:`slice_place`
   * - R1
     - slice
     - ``299cd8e``
     - detailed route (trial)
     - -17.9 (flow mode, at global route)
     - -921
     - +15.0 (repaired)
     - 0
     - 0
     - 
     - :doc:`slice_route_trial`
   * - F1
     - slice
     - ``b8c8786``
     - GDS, full sign-off
     - +37.8
     - 0
     - +8.6 (FF)
     - 0
     - 25 (V1.S.3)
     - 2,493.3
     - :doc:`slice_signoff`
   * - T1 to T9
     - top
     - ``299cd8e``
     - detailed placement
     - -387.1 to +14.5
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_place`
   * - T10
     - top
     - ``1d351a4``
     - detailed placement
     - +19.9
     - 0
     - 
     - 
     - 
     - 3,485.7
     - :doc:`top_place`
   * - F2
     - slice
     - ``c1cc7ef``
     - sign-off, full
     - +4.9
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,570.1
     - :doc:`slice_scan`
   * - F3
     - slice
     - ``b36846d``
     - sign-off, full
     - +10.3
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,588.7
     - :doc:`slice_scan`
   * - T11
     - top
     - ``3180912``
     - global route, clock trunk trial
     - -8.5
     - -35.3
     -
     - 0
     -
     -
     - :doc:`top_clock`
   * - S4
     - slice
     - ``0636cc6``
     - ``make signoff``, SIGNOFF PASS
     - +10.3
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,588.7
     - :doc:`make_signoff`
   * - S4
     - top
     - ``0636cc6``
     - first detailed routing pass
     -
     -
     -
     - 0
     - 15,776 router markers
     -
     - :doc:`make_signoff`
   * - T13
     - top
     - ``d489629``
     - global routing, stopped in repair
     - -192
     -
     -
     -
     -
     -
     - :doc:`make_signoff`
   * - T14
     - top
     - ``06aa2f3``
     - first detailed routing pass
     - -9.9 (after the tree)
     -
     -
     - 0
     - 13,769 router markers
     - 4,310.0 (global routing)
     - :doc:`make_signoff`
   * - T15
     - top
     - ``e4afd79`` less the pin plan
     - global routing
     - -202.5
     - -664.6
     - +4.8 (FF)
     - 0
     - 
     - 4,498.7
     - :doc:`top_route`
   * - T16
     - top
     - ``e4afd79``
     - GDS, ``signoff run``, flat timing
     - -43.6 (sign-off), -20.6 (flat)
     - -172.5
     - +9.7 (FF)
     - 0
     - 0 router markers, 86 V1.S.3
     - 4,279.4
     - :doc:`top_route`
   * - T18
     - top
     - ``dd9be78``
     - GDS with the ECO, ``signoff run``
     - -209.4 (ECO's delay cell)
     - 
     - +7.6 (FF)
     - 0
     - 0 router markers; sign-off 20,322 V1.M2.EN.2 and more, 8 V1.S.3
     - 4,285.3
     - :doc:`top_route`
   * - T19
     - top
     - ``1517fba`` (final stage on T18's route)
     - GDS with the ECO, timing checks of ``signoff run``
     - -62.1 (ECO's nets on wire-load models)
     - -2,447
     - +5.4
     - 0
     - 0 router markers
     - 4,285.8 (final report, taps aside)
     - :doc:`top_route`
   * - T20
     - top
     - ``5477ec4`` (final stage on T18's route)
     - GDS with the ECO, ``signoff run``, own checks
     - -19.3
     - -96.2
     - +2.4
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,289.8
     - :doc:`top_route`
   * - S5
     - slice
     - ``1517fba``
     - ``make signoff`` from a clean clone: GDS, SIGNOFF PASS
     - +10.3
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,588.7
     - :doc:`make_signoff`
   * - T21
     - top
     - ``1517fba``
     - ``make signoff``: routed (T18's database exactly), ECO killed by the kernel
     - 
     - 
     - 
     - 0
     - 0 router markers after routing
     - 
     - :doc:`make_signoff`
   * - U2
     - top
     - ``e533391``
     - global route
     - -7.0
     - -33.4
     - +29.8 (+9.8 FF)
     - 
     - 
     - 4,530.8
     - :doc:`top_closure`
   * - U3
     - top
     - ``562e395``
     - global route
     - -34.6
     - -205.5
     - +31.9 (+9.1 FF)
     - 
     - 
     - 4,584.4
     - :doc:`top_closure`
   * - U5
     - top
     - ``bf4b0fc``
     - global route
     - -14.6
     - -38.3
     - +21.7 (+11.2 FF)
     - 
     - 
     - 4,539.1
     - :doc:`top_closure`
   * - U7
     - top
     - ``14966e7``
     - global route
     - -11.1
     - -35.5
     - +31.6 (+10.3 FF)
     - 
     - 
     - 4,545.3
     - :doc:`top_closure`
   * - U8
     - top
     - ``636bef9``
     - global route
     - -21.7
     - -74.3
     - +28.7 (+7.1 FF)
     - 
     - 
     - 4,529.9
     - :doc:`top_closure`
   * - U9
     - top
     - ``ae91811``
     - global route
     - -4.0
     - -6.0
     - +30.4 (+8.9 FF)
     - 
     - 
     - 4,533.9
     - :doc:`top_closure`
   * - S6
     - slice
     - ``9aae1bc``
     - ``make signoff`` from a clean clone: GDS, SIGNOFF PASS
     - +10.3
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,588.7
     - :doc:`make_signoff`
   * - T22
     - top
     - ``9aae1bc`` route (S6), final stage at ``99d5118`` with ``ECO_ROUTE_ALL=1``
     - GDS with the ECO, ``signoff run``, own checks
     - -6.3 (flat)
     - -23.3
     - +11.0 (FF, flat)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,335.4
     - :doc:`top_closure`
   * - T22E
     - top
     - ``b6e6f9e`` final stage on T22's routed database
     - final stage's router, stopped by hand at 60% of the third pass
     - +40.3 (repair, on paper)
     - 
     - 
     - 
     - 1,309 router markers when stopped
     - 
     - :doc:`top_closure`
   * - S7
     - slice
     - ``b6e6f9e``
     - ``make signoff`` from a clean clone: GDS, SIGNOFF PASS
     - +12.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 2,611.1
     - :doc:`make_signoff`
   * - T23
     - top
     - ``b6e6f9e``, sign-off at ``92955e1``
     - ``make signoff`` from a clean clone: GDS, SIGNOFF PASS; flat timing fails on the clock targets
     - +16.7 (+12.9 flat)
     - 0
     - +6.8 (FF; +8.0 flat)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,307.6
     - :doc:`make_signoff`
   * - S8
     - slice
     - ``e33f334``
     - GDS in the working build; sign-off's parasitics, slack, clocks and electrical checks
     - +0.5
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 
     - :doc:`make_signoff`
   * - S9
     - slice
     - ``66fe3c0``
     - ``make signoff`` from a clean clone: GDS, SIGNOFF PASS; release bars pass
     - +13.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 2,564.2
     - :doc:`make_signoff`
   * - T24
     - top
     - ``66fe3c0``
     - ``make signoff`` from a clean clone: GDS, SIGNOFF PASS, release bars pass; flat timing passes; the top's hold buffers take 10.13% of its cell area
     - +21.4 (+33.8 flat)
     - 0
     - +17.7 (FF; +7.8 flat)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,418.5
     - :doc:`make_signoff`
   * - T24E
     - top
     - ``82b0970``
     - final stage on a copy of T24's route, outside a clean run: no hold repair needed, route stopped on DRT-1231, not rerouted
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`make_signoff`
   * - S10
     - slice
     - ``62a823a``
     - release 1.0: ``make signoff`` from a clean clone, GDS, SIGNOFF PASS, release bars pass
     - +13.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 2,564.2
     - :doc:`make_signoff`
   * - T25
     - top
     - ``62a823a``
     - release 1.0: ``make signoff`` from a clean clone, GDS, SIGNOFF PASS, release bars pass; every own check passes, hold buffers 7.78% of cell area
     - +33.8 (+33.8 flat)
     - 0
     - +10.2 (FF; +7.8 flat)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,306.0
     - :doc:`make_signoff`
   * - S11
     - slice
     - ``97b8d90``
     - rebuild of release 1.0 from a clean clone, GDS, SIGNOFF PASS with S10's figures; release bars pass
     - +13.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 2,564.2
     - :doc:`page_eco`
   * - T26
     - top
     - ``97b8d90``
     - rebuild of release 1.0, GDS (final stage's second route run by hand), SIGNOFF PASS with T25's figures, ``record`` passes; release bars pass
     - +33.8
     - 0
     - +10.2 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,306.0
     - :doc:`page_eco`
   * - T26P
     - top
     - ``b13dc65``
     - release 1.1 ECO on T26: 5 gates added, 1 removed, 22 nets routed with every other wire held; GDS; SIGNOFF FAIL on routing and drc (M3 spacing against held wires) and levels; own checks pass
     - +33.8 (flat)
     - 0
     - +7.8 (FF, flat)
     - 0
     - 0 router markers; sign-off routing 12, DRC 8 (M3)
     - 4,306.6
     - :doc:`page_eco`
   * - T26Q
     - top
     - ``51c86f7``
     - release 1.1 ECO on T26: 5 gates added, 1 removed, 24 nets routed in three rounds with guards on held M3 line ends; GDS; SIGNOFF PASS (30 checks), release bars pass; own checks pass
     - +33.8 (+33.8 flat)
     - 0
     - +10.2 (FF; +7.8 flat)
     - 0
     - 0 router markers against held wires; sign-off DRC, LVS and routing clean
     - 4,306.6
     - :doc:`page_eco`
   * - S12
     - slice
     - ``0927e90``
     - release 1.1: ``make signoff`` from a clean clone, GDS, SIGNOFF PASS with S11's figures; release bars pass
     - +13.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 2,564.2
     - :doc:`page_eco`
   * - T27
     - top
     - ``0927e90``
     - release 1.1: rebuild of release 1.0 in the same run, GDS, SIGNOFF PASS; databases equal T26's; release bars pass, ``record`` passes
     - +33.8
     - 0
     - +10.2 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,306.0
     - :doc:`page_eco`
   * - T27Q
     - top
     - ``0927e90``
     - release 1.1: the ECO on T27 in the same run, GDS, SIGNOFF PASS, ``record`` passes; databases equal T26Q's; release bars pass; every own check passes
     - +33.8 (+33.8 flat)
     - 0
     - +10.2 (FF; +7.8 flat)
     - 0
     - 0 router markers against held wires; sign-off DRC, LVS and routing clean
     - 4,306.6
     - :doc:`page_eco`
   * - S13
     - slice
     - ``cc00e11``
     - release 2.0 baseline: S12's database (same inputs), sign-off under the corrected limits passes every check but ``record`` (power 16.095 mW)
     - +13.2
     - 0
     - +7.8 (FF)
     - 0
     - sign-off DRC, LVS and routing clean
     - 2,564.2
     - :doc:`recovery`
   * - T28
     - top
     - ``cc00e11``
     - release 2.0 baseline: GDS with release 1.0's flow, kept-wire route stopped on DRT-1231, every net routed again; sign-off passes every check but ``record`` and ``levels`` (power 136.3 mW)
     - +25.7
     - 0
     - +11.1 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 4,298.6
     - :doc:`recovery`
   * - T29
     - top
     - before ``5ed77b6``
     - trial to global route: restitch, power recovery, hold in two calls, BUFx4f sink buffer
     - +3.4 (global route)
     - 0
     - +9.1 (FF, global route)
     - 
     - 
     - 4,124.9
     - :doc:`recovery`
   * - T30
     - top
     - before ``5ed77b6``
     - trial to global route: T29 with every clock buffer sized and request leaves unpadded
     - -0.6 (global route)
     - -0.6
     - +14.7 (FF, global route)
     - 
     - 
     - 3,968.5
     - :doc:`recovery`
   * - T31
     - top
     - ``5ed77b6``
     - trial to global route: main's flow, leaf clock buffers sized
     - +4.1 (global route)
     - 0
     - +7.8 (FF, global route)
     - 
     - 
     - 4,018.5
     - :doc:`recovery`
   * - S14
     - slice
     - before ``5ed77b6``
     - trial: BUFx4 as the only tree buffer; stopped in the clock tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - S15
     - slice
     - before ``5ed77b6``
     - trial to global route: BUFx4f sink buffer, power recovery with flavour swaps
     - -6.4 (global route)
     - 
     - 
     - 
     - 
     - 2,632.7
     - :doc:`recovery`
   * - S16
     - slice
     - before ``5ed77b6``
     - trial to global route: BUFx4f sink buffer alone
     - -6.0 (global route)
     - 
     - 
     - 
     - 
     - 2,627.8
     - :doc:`recovery`
   * - S17
     - slice
     - before ``5ed77b6``
     - trial to global route: every clock buffer sized, recovery in own flavour, hold in two calls
     - -9.8 (global route)
     - 
     - 
     - 
     - 
     - 2,620.8
     - :doc:`recovery`
   * - S18
     - slice
     - before ``5ed77b6``
     - trial to global route: S17 with the write data held (RTL)
     - -10.2 (global route)
     - -31.4
     - 
     - 
     - 
     - 2,597.6
     - :doc:`recovery`
   * - S19
     - slice
     - before ``5ed77b6``
     - trial to global route: S18 at a sizing slew of 30 ps
     - -17.8 (global route)
     - -847.3
     - 
     - 
     - 
     - 2,582.0
     - :doc:`recovery`
   * - S20
     - slice
     - ``5ed77b6``
     - trial to global route: S18 with only leaf buffers sized (main's flow)
     - -0.8 (global route)
     - -0.8
     - +14.6 (FF, global route)
     - 
     - 
     - 2,598.7
     - :doc:`recovery`
   * - S21
     - slice
     - ``1ee40c4``
     - release 2.0's flow to GDS: final stage's held rounds left 45 and 63 markers, every net routed again; sign-off fails ``slack``, ``goals`` and ``record``
     - -2.9
     - -2.9
     - +9.1 (FF)
     - 0
     - sign-off DRC, LVS and routing clean
     - 2,577.2 (25.9 of spares)
     - :doc:`recovery`
   * - S21G
     - slice
     - ``1ee40c4``
     - trials of the final stage's round 1 on S21's repaired placement with guards on the held M4 and M5 line ends: 33 and 40 markers against 45
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - T32
     - top
     - ``8b8d228``
     - release 2.0's flow: detailed route clean in 70 minutes; final stage's held rounds left 176 and 193 markers, its route of every net not finished; 2,111 hold cells at global route, 1,473 of them from the spare flops' effect on the ungated tree
     - 
     - 
     - 
     - 0
     - 
     - 3,967.7 at global route (51.8 of spares)
     - :doc:`recovery`
   * - T33
     - top
     - ``79f23c0``
     - trial from T32's placement to global route: spare flops held off the tree; 774 hold cells against T32's 2,111
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - S22
     - slice
     - ``79f23c0``
     - trial from S21's placement to global route: spare flops held off the tree; 538 hold cells against S21's 460
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - T34
     - top
     - ``79f23c0`` with a trial change
     - trial from T32's placement to global route: spare flops on a clock branch of their own; up to 301 ps of slew at their clock pins, not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - S21F
     - slice
     - ``b9f64b2`` (trial script)
     - trial of the final stage's round 1 on S21's repaired placement with held nets as fixed wires: 5 markers on one routed net against 45 with special wiring, 1,449 s with 4 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - T32F
     - top
     - ``b9f64b2`` (trial script)
     - trial of the final stage's round 1 on T32's repaired top (1,039 nets) with held nets as fixed wires: 9,985 violations after the router's first pass of 21 minutes, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - S23
     - slice
     - ``06e7b74`` (trial)
     - trial from S22's placement to global route: no dummy loads, delay buffers sized like leaves; clock group 0.728 mW against 0.857, flop spread 71 ps against 50
     - -0.4 (global route)
     - 
     - +15.0 (FF, global route)
     - 
     - 
     - 
     - :doc:`recovery`
   * - S24
     - slice
     - trial
     - trial from S22's placement to global route: no dummy loads; clock group 0.770 mW, flop spread 57 ps
     - -1.1 (global route)
     - 
     - +14.9 (FF, global route)
     - 
     - 
     - 
     - :doc:`recovery`
   * - S25
     - slice
     - ``06e7b74`` to ``a9d901c``
     - release 2.0's flow to GDS with held nets as fixed wires: final stage converged in three rounds (304 nets, 2,143 s); sign-off fails ``clocks`` (port skew of one spare flop), ``goals`` (cell power 3.4296 mW against 3.428) and ``record``
     - +12.3
     - 0
     - +10.0 (FF)
     - 0
     - sign-off DRC, LVS and routing clean
     - 2,557.1 (with spares)
     - :doc:`recovery`
   * - S26
     - slice
     - ``845c7d9``
     - GDS and views for the main reset repair's top; final stage in two held rounds (279 nets, 1,222 s); sign-off fails ``equiv`` (12 spare flops behind clock gates undecided)
     - +14.5
     - 0
     - +9.5 (FF)
     - 0
     - sign-off DRC, LVS and routing clean
     - 2,554.1 (with spares)
     - :doc:`reset_repair`
   * - S27
     - slice
     - ``0ddfdc7`` with spare flops on ungated leaves (trial)
     - GDS from S26's placement; ``equiv`` proves every register, but two ungated leaves carry all 32 spare flops, and ``clocks`` fails (74.6 ps of slew at a spare's clock pin, port skew 48.1 ps) with ``goals`` (cell power 3.4351 mW); not kept
     - +18.5
     - 0
     - +11.2 (FF)
     - 0
     - sign-off DRC, LVS and routing clean
     - 2,554.8 (with spares)
     - :doc:`reset_repair`
   * - S28
     - slice
     - ``9bc35b9`` with spare flops on the root net through the tree stage (trial)
     - routed from S26's placement; final stage stopped with DRT-1231 in its held round; on the routed database ``clocks`` passes (clock slew 48.0 ps, port skew 43.7 ps) and ``equiv`` proves every register; other checks not run
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`reset_repair`
   * - T35
     - top
     - ``845c7d9``
     - global route, stopped: the main reset's third flop as a scan flop on a padded leaf, -130 ps at the source table rows, repair without progress after 50 minutes
     - -43.0 (global route)
     - 
     - 
     - 0
     - 
     - 
     - :doc:`reset_repair`
   * - T36
     - top
     - ``03d7a20``
     - detailed route clean (72 minutes); final stage repaired 198 cells, and its round 1 (489 nets, 143 violations after the router's second pass) stopped with DRT-1231 in the third pass
     - +9.8 (extracted, before the final repair)
     - 
     - +9.1 (FF, extracted)
     - 0
     - 0 at detailed route
     - 
     - :doc:`reset_repair`
   * - T36
     - top
     - ``0ddfdc7``
     - GDS: final stage with the route of every net (4,101 s, no violation); sign-off fails ``drc`` (859 markers at the grid's via stacks in the sampled windows), ``clocks`` (97.1 ps of slew at spare flops' clock pins), ``electrical`` (12 pins over 320 ps), ``equiv`` (6 gated spare flops), ``levels`` and ``goals`` (hold 2.9 ps); IR drop 0.55%
     - +15.6
     - 0
     - +2.9 (FF)
     - 0
     - 859 in sign-off's sampled windows
     - 3,924.4 (727 hold buffers, 1.58%)
     - :doc:`reset_repair`
   * - T36E
     - top
     - ``9ed2873``
     - ECO on T36: 32 clock buffers for far spare flops, 153 slew and 207 hold buffers, 805 nets; router stopped with DRT-1231 in its third pass (3,803 and 1,204 violations before); no database
     - +15.6 (flow estimate)
     - 
     - +10.1 (FF, flow estimate)
     - 
     - 
     - 
     - :doc:`reset_repair`
   * - S29
     - slice
     - ``5ef3d2a``
     - GDS: held round stopped with DRT-1231, route of every net (2,421 s); sign-off stopped after 22 checks, of which setup (-1.2 ps, one endpoint) and the emptied equiv pending row failed; every register proved, clocks passed
     - -1.2
     - -1.2
     - +10.5 (FF)
     - 0
     - not run
     - 
     - :doc:`reset_repair`
   * - T37
     - top
     - ``5bb9b93`` (trial, on the placed slice's views)
     - tree stage, stopped for the placed views' missing insertion file; 7-row stacks within M6's width, 21 of 32 spare clusters without flops in the strip, spare check and its five bad copies as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`reset_repair`
   * - T38
     - top
     - ``5ef3d2a`` on S29
     - global route with no overflow (M7 0.47%); stopped at detailed route for the slice's ECO
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`reset_repair`
   * - S29E
     - slice
     - ``b0824e7`` on S29
     - ECO: 84 slew buffers at a 30% margin, 2 setup buffers, 141 nets routed clean; sign-off 27 of 28, goals miss cell power 3.4612 mW, area 2,565.7 um2 and setup +6.7 ps
     - +6.7
     - 0
     - +10.3 (FF)
     - 
     - 0 in 36 of 176 windows
     - 2,565.7
     - :doc:`reset_repair`
   * - T39
     - top
     - ``b0824e7`` on S29E
     - global route with no overflow; stopped in detailed route's first pass for the slice's second ECO
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`reset_repair`
   * - S29F
     - slice
     - ``2e005d0`` on S29
     - ECO: 6 cells resized, 21 nets routed clean; sign-off 27 of 28, goals miss cell power 3.4458 mW against 3.428
     - +11.8
     - 0
     - +10.3 (FF)
     - 
     - 0 in 36 of 176 windows
     - 2,553.4
     - :doc:`reset_repair`
   * - T40
     - top
     - ``70fe39c`` on S29F
     - final stage (route of every net, 7,279 s, 0 violations); ECO route stopped by DRT-1231 and retried; sign-off partial: equiv, clocks, ir, lvs, routing pass, 5 slew pins over, drc unfinished
     - +21.6
     - 0
     - +12.1 (FF)
     - 0
     - not finished
     - 3,872.7
     - :doc:`reset_repair`
   * - M1
     - both
     - ``e4d5e31``
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - M2
     - both
     - ``30898e5``
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`

.. toctree::
   :hidden:

   stage_count
   slice_place
   slice_route_trial
   slice_signoff
   top_place
   slice_scan
   top_clock
   make_signoff
   top_route
   top_closure
   mutants
   page_eco
   recovery
   reset_repair
