Stage count from the first synthesis (S1)
=========================================

The slice was synthesized at full size with ``STAGES`` at 4, hierarchy kept,
the flow's delay-driven ABC script, LVT and RVT cells and the SS corner
(``make synth-slice``). The report ends:

.. code-block:: text

       22547 8.49E+03 cells
        1009  294.224   DFFHQNx1_ASAP7_75t_L
          20    5.249   ICGx1_ASAP7_75t_R
   Chip area for top module '\iopmp_slice': 8486.803880

Of the 8,486.8 um2, 6,069.6 um2 is the Liberty area of the four SRAMs, which
leaves 2,417.2 um2 of cells. The plan estimated 21,000 cells a slice. Each
stage holds about 5,200 cells (four lanes of 947 cells each, its slot
register and its result registers, by the per-module counts of the same
report), so three stages would give about 17,300 and five about 27,700.
Four stays nearest, and ``STAGES`` is 4.

With yosys's default ABC script the slice had 15,717 cells but its stage
compare missed the period by 550 ps on the synthesized netlist, because the
NAPOT mask became a chain of about 15 gates. The lane was rewritten with
log-depth mask and compare networks, and the flow keeps the delay script.
That trial ran outside the flow and is not in the run table.
