Slice to GDS and its first full sign-off (F1)
=============================================

The slice of S3 was taken through the flow's new stages, ``make cts-slice``,
``grt-slice``, ``route-slice`` and ``gds-slice``, and its views were written
from the routed database. Then ``signoff run signoff/iopmp_slice.toml`` ran in
full. The slice has no scan yet.

Two changes came from the routing trial R1. The input minimum went from 0 to
30 ps, and the flow stopped timing ``scan_en`` for setup at 937 ps, which no
mode does. Three came from reading the tree. The tree builder had clustered
the clock gates up to 101 um wide, so clustering is now limited to 25 um. The
tree uses BUFx12f, about 30 ps faster than BUFx24 here. Each SRAM gets its own
branch of buffers until it is within 15 ps of the flops' median arrival.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - clock tree
     - +25.3
     - +15.1
     - 
     - 
     - 2,548.4
   * - global route
     - +18.4
     - +16.8
     - 0
     - 
     - 2,549.5
   * - detailed route
     - +39.0
     - +9.3
     - 
     - 0 router markers
     - 
   * - sign-off, extracted
     - +37.8
     - +8.6 (FF)
     - 
     - 25 (V1.S.3)
     - 2,493.3

The clock reaches the slice's flops and SRAM clock pins 216.0 to 234.0 ps
after the slice's ``clk`` pin at the slow corner (SRAM pins 219.4 to
231.4 ps), a spread of 18.0 ps against the 80 ps limit. At the fast corner it
takes 115.2 to 133.7 ps. The 789 hold buffers are 2.3% of the cell area.

The verdict was OPEN, every miss on the pending list:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 367 s
           fail rule/V1.S.3: 25 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm'
   PASS  ir           2 of 2 items passed, 365 s
   figures: ... cell_area_um2=2493.3 wire_length_um=1.743e+05 power_mw=27.21 period_ns=0.937 setup_slack_ns=0.037812 hold_slack_ns=0.008554
   SIGNOFF OPEN iopmp_slice (not signed off): 24 passed; open: structure, drc, electrical, record

- ``structure``: ``scan_out`` is tied low and ``scan_in`` unread until scan is
  stitched.
- ``drc``: each V1.S.3 marker lies between a cut of the grid's M1-to-M5 via
  stack and a signal via beside it. The stack's M2 pad ends 2 nm past its cut,
  short of the 5 nm end-cap, because the grid has no M2 rails. A variant with
  M2 follow-pin rails connected to M1 and M5 had no V1.S.3 marker, setup
  +29.7 ps, hold +4.6 ps and no overflow. It is not yet in the flow.
- ``electrical``: 385 ps of slew against 320 ps on 65 pins of one net in
  stage 0. It is the select of the 64-bit prior-read mux, driven from
  ``prior_read_valid``, which is constant in stage 0. The kept stage
  hierarchy does not propagate the constant, so the mux is built and driven
  by one inverter. A post-route repair step rerouted the whole die and was
  stopped.
- ``record``: ``runs/signoff.csv`` has no row for the slice yet.

LVS, routing, slack, clocks, crossings, equivalence, the RTL comparison, gate
simulation, bench, coverage, mutants, power (27.2 mW) and IR drop (0.56%
against the slice's 1.0%) passed. The SRAM figures rest on its typical-only
view and are estimates.
