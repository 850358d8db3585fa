Integration notes
=================

Dividend-IOPMP is delivered to the chip as one hard block, ``iopmp``, of
365.040 x 522.720 um in ASAP7. It holds the spine and eight placed instances
of the hardened slice ``iopmp_slice`` (``u_slice_0`` to ``u_slice_7``), so the
chip places one macro. The slice's own views are delivered beside the top's
for flat timing across both levels. The main clock ``clk`` runs at 1,067 MHz
(period 937 ps) and the register ring clock ``ring_clk`` at 100 MHz,
asynchronous to it. What is seen at the ports is specified in the interface
document.

Each figure below names the recorded run that it comes from, in brackets or
in a column of its own. S10 and T25 are the slice and the top of release
1.0, the clean ``make signoff`` of commit ``62a823a``, which gave SIGNOFF PASS
at both levels and passed every check of the project's own. The hand-off
views and the pin plan were built from them. The runs are described in the run
table. Figures that rest on estimates are listed under `Estimates`_.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's routed top. An INCR burst whose bytes lie in two 4 KB pages is
denied with fault code 6 (burst) without reading any entry, as the interface
document's checked range table states. Release 1.0 allows such a burst when
it crosses an inner page boundary and its entries allow it, and denies only a
burst that passes the top of the address space. Nothing else changes at the
ports: the port list, pin plan, latency, throughput, ordering, resets and
scan are release 1.0's, and so are the slice's GDS, LEF and Liberty views. In
the top, five gates are added beside the range unit and one is removed, and
24 nets are routed again (T26Q in the run table). ``make handoff-eco`` at
commit ``0927e90`` builds the top's views of release 1.1 into
``build/handoff-eco`` beside release 1.0's slice views, with the flat timing
reports of release 1.1's top. S12,
T27 and T27Q are the clean ``make signoff`` of release 1.1, commit
``0927e90``, which gave SIGNOFF PASS at the slice, the base top and the ECO
and passed every check of the project's own. From T27Q ``make handoff-eco``
built all 34 files of its list.

Release 2.0
-----------

Release 2.0 will be a new layout of release 1.1's function at both levels,
with the same ports, pin plan, outlines, SRAM places, channels, clock trunk
and power grid, so it drops in where release 1.1 stands. Its cells,
placement, the spine's scan order, the clock tree's leaves and its routing
are new, and it carries spare cells for later metal-only changes. Its slice
RTL holds the SRAMs' write data still on cycles without a write, which
changes nothing at any port. It is not released yet: its flow has been run
to global route only (run record "Release 2.0: baseline and recovery"), and
the views, figures and spare list below are still release 1.1's until its
clean run.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels and from the outputs of the sign-off runs on them.
``BUILD`` can name another flow tree, whose sign-off and flat timing folders
are then taken from beside it, ``HANDOFF_DIR`` another output folder, and
``HANDOFF_RUN`` the run's name for the pin plan. Before anything is written,
the hashes in each sign-off report must match the database, the GDS and the
slice views that the hand-off reads. The target fails on a missing or empty
input or view, and ends by listing every view with its size. Nothing that it
builds is committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``iopmp/iopmp.gds``
     - assembled top; each slice is a placed ``iopmp_slice`` cell with the
       slice's full layout, checked against the database's placements and
       against the slice's own GDS
   * - ``iopmp/iopmp.lef``
     - abstract of the top: signal pins on M5, supply pins on M9, and an
       obstruction on every layer from M1 to M9 with the signal pins cut out
   * - ``iopmp/iopmp_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing model of the top in the ``func`` mode, one corner a session,
       on sign-off's extraction and without drivers on the ports
   * - ``iopmp/iopmp_slow_insertion.txt`` and the same for each corner
     - mean insertion delay from the ``clk`` pin to the spine's registers, in
       ps
   * - ``iopmp/iopmp.v``, ``iopmp/iopmp.pg.v``
     - netlist, and the netlist with supply connections
   * - ``iopmp/iopmp_SS.spef``, ``_FF.spef``, ``_TT.spef``
     - sign-off's extraction; the ASAP7 rules have one process corner, so the
       three files hold the same parasitics
   * - ``iopmp/iopmp_func.sdc``, ``iopmp/iopmp_shift.sdc``
     - constraints of each mode resolved on the final database at SS and FF,
       with every port budget referred to the register nearest the mean clock
       arrival
   * - ``iopmp_slice/``
     - the same set for the slice; its abstract and Liberty are the views that
       the top was built and signed off against
   * - ``flat/``
     - the flat timing reports of both levels: clock arrival at every slice
       port register and SRAM clock pin with its spread, slack by check, and
       the summary
   * - ``pin_plan.rst``
     - the pin plan tables below

Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
The PDK gives the SRAM ``fakeram7_64x256`` an abstract and no layout, so both
GDS files carry it as an empty cell. A chip that needs a complete layout must
supply one for that cell.

Pin plan
--------

The fabric's buses and the ring enter the top on its south edge on M5, in the
fabric's order and split about the spine's axis. The clock, both resets, the
scan enable and the scan ports stand between the two halves on the axis,
beside the clock root. Each pin is 0.024 x 0.240 um on an M5 track. The
supply enters from above through the M9 straps, which are the block's supply
pins.

The slice's pins sit on M4 along its west edge in the plain orientation (R0),
in the spine's bus order from south to north. The west slices (even indices)
are mirrored about the vertical axis (MY), which puts their pins on the east
edge at the same heights, so one pin plan serves both columns. The tables
below are generated from the final database of the run that they name, by
``make pin-plan``.

.. include:: generated/pin_plan.rst

Budgets
-------

Top ports
^^^^^^^^^

The budgets of the request, response and ring ports are the specification's,
and those of the scan ports are the block's own. Each one is the part of the
cycle that lies outside the block, counted from the mean arrival of the
port's clock at the block's registers, so a chip tree that is balanced to
that arrival launches and captures at the same time as the block. Every
input is taken as driven by a ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 10 fF. In the ``shift`` mode ``clk`` runs at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Clock
     - ``func``, max and min (ps)
     - ``shift``, max and min (ps)
   * - ``reqN_*`` inputs
     - ``clk``
     - 375 and 0 input delay
     - 5,000 and 0
   * - ``reqN_ready``, ``rspN_*``
     - ``clk``
     - 420 and 0 output delay
     - 5,000 and 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5,000 and 0, half the ring period
     - 5,000 and 0
   * - ``scan_in``, ``scan_out`` of chains 0 and 2 to 9
     - ``clk``
     - 93.7 and 0, a tenth of the period
     - 5,000 and 0
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 5,000 and 0
     - 5,000 and 0
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 5,000 and 0
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 937 of wire to the synchronizers, no hold requirement
     - the same

The main scan ports carry no data in the ``func`` mode, and their wires to
the far slices take most of a cycle, so they keep only a tenth of the period
outside. Flat timing of T25 meets every output budget, with the least setup
slack +201.5 ps at ``req0_ready`` (SS) and the least hold slack +49.0 ps at
``rsp1_tag[4]`` (FF).

Slice ports
^^^^^^^^^^^

Every slice port is registered on the slice side, so each cycle is split
between the spine and the slice. The budgets are derived in the plan
(section Port budgets) from the worst of the eight placed contexts in the
flat timing of T22. The outside part of an input is the broadcast register's
clock to output and the haul up the spine. The probe entry ``result_entry``
also passes the spine's and-or over all eight slices, so it must leave the
slice earlier than the other results. Results must not change before 40 ps,
because the merge registers of pairs 0 and 1 are clocked after the slices.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Slice ports
     - Outside the slice, ``func``
     - Inside, after 28 ps uncertainty
     - ``shift``
   * - ``check_*``, ``entry_*``, ``reset``, ``scan_en``, ``scan_in``
     - 630 ps max, 30 ps min
     - 279 ps
     - 6,000 ps max, 30 ps min
   * - ``result_*`` except ``result_entry``, ``scan_out``
     - 600 ps max, -32 ps min
     - 309 ps, no change before 40 ps
     - 6,000 ps max, -32 ps min
   * - ``result_entry``
     - 749 ps max, -32 ps min
     - 160 ps, no change before 40 ps
     - 6,000 ps max, -32 ps min

The paths between the spine and the slices meet timing in all eight contexts
in the flat timing of T25, which reads every slice's netlist and extraction in
place:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Paths between spine and slices, flat (T25)
     - SS
     - FF
   * - setup into the slices
     - +103.3 ps
     - +374.2 ps
   * - hold into the slices
     - +124.5 ps
     - +24.1 ps
   * - setup out of the slices
     - +62.1 ps
     - +326.8 ps
   * - hold out of the slices
     - +28.0 ps
     - +41.9 ps

The flat timing script writes the budget that each of the eight contexts
uses, per slice and port group, to ``build/signoff-own/flat/port_budgets.txt``.
In T25 every budget holds in every context. The tightest are
``result_entry[58]`` of ``u_slice_6``, needed by 174.7 ps against the slice's
160 ps, ``entry_data[45]`` of ``u_slice_6``, which arrives at 613.5 ps against
630 ps at SS, and ``check_domain[3]`` of ``u_slice_1``, which changes at
42.2 ps at FF against the slice's early budget of 30 ps.

Clocks
------

The ``clk`` pin is the root of the block's tree. A BUFx16f root buffer beside
the pin drives the spine's own tree and a trunk up the spine to four pair
taps, and each tap drives the ``clk`` pins of two slices. The request,
response and ring ports are registered in the spine, and their budgets are
referred to the mean arrival at the spine's registers. That mean is the
insertion delay against which the chip's tree balances the ``clk`` pin, and
the Liberty views carry it in their arcs. The slices' registers are reached
later than the spine's, as the flat ranges below show.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``clk`` insertion delay from the pin
     - SS
     - FF
     - Run
   * - mean at the spine's registers, timing view without a port driver
     - 476.4 ps
     - 280.7 ps
     - T25, ``make handoff``
   * - spine's sinks, flat, with the SDC's BUFx2 on ``clk``
     - 497.8 to 543.3 ps
     - 288.7 to 329.4 ps
     - T25, flat timing
   * - slices' flops and SRAM clock pins, flat, with the BUFx2
     - 464.3 to 523.2 ps
     - 316.8 to 346.3 ps
     - T25, flat timing
   * - spread over every sink (limit 100 ps)
     - 79.0 ps
     - 57.6 ps
     - T25, flat timing
   * - spread inside one slice (limit 80 ps)
     - 47.5 ps
     - 21.3 ps
     - T25, flat timing
   * - slice's own mean from its ``clk`` pin, timing view
     - 184.7 ps
     - 113.2 ps
     - S10, slice views

The typical view gives 352.1 ps (T25, ``make handoff``). In T25 the latest
sink at SS is a register of the source table at 543.3 ps, under the limit
of 595 ps, and the earliest is a slice's stage 2 SRAM clock pin. The clock
slew at the clock pins is at most 36.0 ps in the top and 45.8 ps in the slice
(T25, S10 sign-off), at TT against a limit of 60 ps. Inside the
block the tree is timed with 28 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation, so jitter and chip-level variation at the ``clk`` pin
must stay within those.

``ring_clk`` runs at 100 MHz from its own pin, asynchronous to ``clk``, and
clocks the ring side of the spine, whose flops form scan chain 1. Its sinks are reached 122.4 to
132.3 ps after the pin at SS and 65.6 to 76.2 ps at FF (T25, flat timing),
and its mean at the registers is 116.7 ps at SS and 66.0 ps at FF (T25,
sign-off). The crossings between the two clocks are toggle handshakes behind
two-flop synchronizers, bounded to one main period of wire.

In the ``shift`` mode both clocks run at 100 MHz on the same trees, so the
arrivals above hold in both modes.

Power and supply
----------------

Power is taken at TT on the testbench's sustained workload run, which issues
one check per cycle, with the activity of a simulation without cell delays,
so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Value
     - Run
   * - whole block, estimate
     - 232.7 mW
     - T25
   * - eight slices, each at its own run's figure, estimate
     - 225.1 mW (28.13 mW a slice)
     - T25, S10
   * - four SRAMs of one slice, estimate
     - 24.29 mW
     - S10
   * - spine cells, of which 3.45 mW in the clock network
     - 7.62 mW
     - T25

The figures above count each SRAM twice. The SRAM's view charges 1.345 pJ
on each clock edge and 0.13 mW of leakage, 3.0 mW at 1,067 MHz on the
workload, which is the specification's 3 mW a SRAM at full load. The slice's
limits of releases 1.0 and 1.1 added a further 3 mW to each SRAM, so those
releases counted 6 mW a SRAM. Their power is therefore 12 mW too high in
each slice and 96 mW in the block, and their IR drop was taken at that load.
The limits now take each SRAM's power from its view alone, and the figures
of later runs are on that basis.

The supply enters on the M9 straps, 17 for ``VDD`` and 17 for ``VSS``, each
1.6 um wide, at a 21.6 um pitch over the whole height of the block. The chip
feeds them from its bumps over the block. M8 straps below them run across
the block, one net every 5.4 um, and M7 straps over each slice reach its M6
supply pins. Over the spine and the south block there is no M7 strap, and
the spine's grid reaches M8 through via stacks on its M5 straps. The static IR limit of 3% per rail is shared as 2.0% at the top and
1.0% in the slice, because the two drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop, ideal supplies on the M9 pins
     - Drop
     - Share
     - Run
   * - top, ``VSS`` (worst at ``u_slice_4``), estimate
     - 1.51%, 10.55 mV
     - 2.0%
     - T25
   * - top, ``VDD`` (worst at ``u_slice_2``), estimate
     - 1.49%, 10.45 mV
     - 2.0%
     - T25
   * - slice, estimate
     - 0.29%, 2.00 mV
     - 1.0%
     - S10

Resets
------

Both reset pins are asynchronous and active low, and each is synchronized
into both clock domains inside the block. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Pin
     - Minimum length
     - Timing
   * - ``rst_n``
     - six cycles of the slower clock low (60 ns at the nominal clocks), while
       both clocks run
     - at most 937 ps of wire to the synchronizers, asserted and released at
       any phase
   * - ``ring_rst_n``
     - the same
     - the same

After ``rst_n`` rises, the block clears every entry of every domain before it
accepts a request, and every ``reqN_ready`` stays 0 until then. The interface
document bounds this walk at 100 cycles of ``clk``. A request accepted at
the first three edges of ``clk`` after ``rst_n`` falls gets no response, so
the initiators are reset with the block or idle. A ring access other than to
``STATUS`` during the walk is answered with an error.
After ``ring_rst_n`` rises, ``ring_in_valid`` is ignored at the first two
edges of ``ring_clk`` and always taken from the fourth (interface document,
section Resets).

Scan
----

The block has ten chains of ASAP7 ``SDFH`` scan flops. An ``SDFH`` flop
shifts its inverted input, so a chain of an odd length inverts.
Synchronizer flops are in no chain. Chain lengths are those of T25's
routed databases, and the shift times are at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 10 28 14 12 12 10 14

   * - Chain
     - Ports
     - Holds
     - Clock
     - Flops
     - Inverts
     - Shift time
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - spine
     - ``clk``
     - 4,043
     - yes
     - 40.43 us
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - spine
     - ``ring_clk``
     - 137
     - yes
     - 1.37 us
   * - 2 to 9
     - ``scan_in[k]``, ``scan_out[k]``
     - slice ``k - 2``
     - ``clk``
     - 1,003 each
     - yes
     - 10.03 us

``scan_en`` is 1 in the ``shift`` mode, where both clocks run at 100 MHz and
it may arrive up to 5,000 ps after the clock edge. In the ``func`` mode it
must be held at 0. Its setup is timed only at the shift period, so it must
change only while ``clk`` runs at 100 MHz or is stopped. It also drives the
test enable of every clock gate. The scan shift simulation of T25 shifted a pattern
through all ten chains of the routed top and slices with no bit wrong.

Estimates
---------

The SRAM has only a typical Liberty view, so sign-off derates its delays by
10% and every figure that rests on it is an estimate: the slice's setup and
hold margins on the SRAM paths, SRAM power, and the power and IR drop of the
top and the slice. The top's own sign-off times each slice by its Liberty
view and counts its power at the slice's own run, so top-level figures at
the slice boundary are estimates as well. Flat timing reads the slices'
netlists and extraction in place of the abstract, but its SRAM paths rest on
the typical view too.

Open items
----------

- The SRAM has no layout and only a typical timing view.
