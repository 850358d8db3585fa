Slice placement (S2, S3)
========================

Both runs took the slice through floorplan, global placement, repair and
detailed placement (``make place-slice``) on the outline of
157.248 x 105.840 um at 53.7% starting utilization, with the SRAMs in two
columns, pins west, and every wide port on the west edge.

S2 allowed LVT, RVT and SLVT cells. It gave +104.1 ps of setup slack but
30.4% SLVT cells against the specification's 28%. S3 dropped SLVT from the
flow's threshold list. Internal stage slack stayed above +121 ps and the area
did not change; the worst path became an output port.

.. code-block:: text

   [INFO FLW-0932] 24164 cells of 2440.4 um2, 6224.4 um2 of macros, 53.9% of the core
   [INFO FLW-0933] threshold flavours: LVT 37.1%, RVT 62.9%, SLVT 0.0% of cells
   [INFO FLW-0930] slow: setup WNS 54.8 ps, TNS 0.0 ps, hold WNS 12.3 ps (ideal clocks)
   [INFO FLW-0931] output ports         54.8 ps  g_stage[3].u_stage/lanes[8]$_DFF_P_/QN -> result_lanes[8]
   [INFO FLW-0931] stage 0             123.7 ps  g_stage[0].u_stage/u_sram/u_ram/rd_out[4] -> g_stage[0].u_stage/head[2]$_DFF_P_/D
   [INFO FLW-0931] stage 1             139.8 ps  g_stage[1].u_stage/u_sram/u_ram/rd_out[133] -> g_stage[1].u_stage/lanes[8]$_DFF_P_/D
   [INFO FLW-0931] stage 2             127.9 ps  g_stage[2].u_stage/u_slot/out_first[34]$_DFF_P_/QN -> g_stage[2].u_stage/lanes[8]$_DFF_P_/D
   [INFO FLW-0931] stage 3             121.3 ps  g_stage[3].u_stage/u_sram/u_ram/rd_out[197] -> g_stage[3].u_stage/lanes[11]$_DFF_P_/D

The worst path per stage is the review's R4 cycle, SRAM read through the mask
and compare into a raw lane register. The SRAM's clock-to-output counts
239.8 ps there with its 10% derate. The worst output is stage 3's lane
register in the east column driving a west-edge pin, 254 ps of the 309 ps
that the output budget leaves inside the slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - SLVT
     - Setup WNS slow
     - Setup WNS fast
   * - S2
     - 24,164
     - 30.4%
     - +104.1 ps
     - 
   * - S3
     - 24,164
     - 0%
     - +54.8 ps
     - +164.0 ps

Clocks were ideal, so hold and clock slew were not judged. ``make
check-floorplan`` passed on S3, and ``make check-floorplan-bad`` showed the
check refusing a copy with the stage 2 SRAM moved 10 um west.
