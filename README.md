# Dividend-IOPMP

Dividend-IOPMP is the I/O physical memory protection checker that sits between
the PCIe and accelerator initiators and the coherent fabric. It checks every
DMA burst from four initiator ports against the 128 protection entries of the
burst's memory domain and answers allow or deny with a fault code, one check
per cycle at 1,067 MHz. It is built in ASAP7 as a top level, `iopmp`, whose own
logic is the spine, and eight mirrored instances of the hardened slice
`iopmp_slice`, each holding 16 entries of every domain in four SRAM stages.

![Routed top: eight slices with their cells (blue) and SRAMs (amber), the spine's and south block's cells (green) and the clock trunk (red)](runs/iopmp_layout.png)

The picture is the routed top of run T22 in [runs](runs/index.rst), drawn by
`make picture` from the final databases of both levels: slices with their
cells (blue) and four SRAMs each (amber), the spine's repeaters and the south
block's cells (green), and the clock trunk up the spine's axis with its four
pair taps (red).

## Status

The design is not signed off, and release 1.0 has not been made. The slice
is signed off: the clean `make signoff` runs S4, S5 and S6 (S6 at `9aae1bc`)
built it from a fresh clone to GDS, and `signoff run` gave SIGNOFF PASS with
the same timing each time. The top is not. Its setup misses by 6.3 ps on one
path class, the slice's port budgets miss in some placed contexts, and the
last `make signoff` run (S6 and T22, at `9aae1bc`) stopped in the top's ECO
router with DRT-1231, so no clean run of the present flow has completed.

After the RTL freeze the RTL was changed where T20's report and the rebuilds'
reports called for it ([runs/top_closure.rst](runs/top_closure.rst)): the
ring's source table read has a register stage, the merge takes a probe's
slice and its check flag from the spine, faulted checks are broadcast too,
and the sequencer's slot flags need no decode. The clock script pads the
spine's early leaves and places the spine's mean after the slices', which
brought the spread of `clk` across both levels from 91.1 and 99.9 ps (T20)
to 62.1 ps at SS and 69.5 ps at FF. The ECO stage keeps the wires of the nets
that its repair leaves alone, and `ECO_ROUTE_ALL=1` routes every net again.

Top and flat figures are from T22: the final stage with `ECO_ROUTE_ALL=1` of
the routed database that S6 built at `9aae1bc`, run in a working build at
`99d5118`, whose flow differs from `9aae1bc` only in that ECO option. Slice
figures are from S6. Later commits change documents and records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock | 937 ps, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | slice +10.3 ps setup, +11.0 ps hold (FF); top -6.3 ps setup on 4 endpoints (TNS -23.3 ps), +12.0 ps hold (FF); flat -6.3 ps setup on 4 endpoints, +11.0 ps hold (FF); all extracted | S6, T22 |
| Latency, request to response, no contention | at most 12 cycles | 11 cycles | bench `latency` |
| Throughput | one check per cycle | 100.0000% over 10,240 cycles | bench `workload` |
| Slice cells | 21,000 planned | 22,424 synthesized at `STAGES` = 4; 23,488 placed | S6, `scripts/unit_cells`, `scripts/cell_checks` |
| Spine cells | 17,600 planned (first 13,000) | 18,124 synthesized; 27,981 placed, with repeaters, the clock tree and 3,987 hold buffers | `scripts/unit_cells`, T22 |
| Slice starting utilization | 54%, 1.5:1, short edge on the spine | 54.00%, 157.680 x 105.840 um (16,688.9 um2 of 16,700), west edge 105.840 um | S6, `scripts/cell_checks` |
| Top outline | from the slices, at most 191,000 um2 | 365.040 x 522.720 um (190,813.7 um2) | T22 |
| Channels between slices | at most 12 um | 10.8 um | T22, `scripts/cell_checks` |
| Insertion delay | at most 595 ps | 545.0 ps largest, flat, SS | T22, `scripts/flat_timing` |
| Skew | 80 ps in a slice, 100 ps across levels | 54.0 ps in a slice (SS); across levels 62.1 ps at SS and 69.5 ps at FF; flat | T22, `scripts/flat_timing` |
| Slice port budgets in all eight contexts | the slice's own budgets | inputs met (+1.3 ps latest, +10.6 ps earliest); 24 output and scan rows miss | T22, `scripts/flat_timing` |
| Clock slew | 60 ps at TT | slice 42.5 ps, top 39.3 ps | S6, T22 |
| Hold buffers | under 10% of cell area | slice 3.22%, top 6.71%, flat 3.82% | T22, `scripts/cell_checks` |
| SLVT share | at most 28% of cells | 0% | T22, `scripts/cell_checks` |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.34%, top 1.463% | S6, T22 |
| Mutants | 26 of 30, 14 of 20 | top 27/30 and 18/20 (the stage check flag's survivor proved to change no port), slice 30/30 and 15/20 | S6, T22 |
| RTL coverage | 90% of lines and branches | top 99.5% and 99.4%, slice 100% and 100% | S6, T22 |
| DRC, LVS | no class of error beyond a stock block's | slice clean; top clean (DRC on 393 of 1,961 windows, as `signoff` samples them); LVS clean at both levels | S6, T22 |
| Scan | every chain shifts | ten chains of the routed top and slices shift; a cut chain is refused | T22, `scripts/scan_shift_sim` |

The plan's cell counts compare with the synthesized netlists; the placed
counts add repeaters, the clock trees and hold buffers, and are given apart.

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`)
with its cell table by unit, the review table (`doc/design_review.rst`), the
reference model, the RTL at full size, the testbench with all sixteen items
passing, mutants and coverage at both levels in CI, the proof that the one
surviving control mutant of the stage check flag changes no port (`make
formal`, [runs/mutants.rst](runs/mutants.rst)), scan insertion at both levels
with the scan shift simulation, the four-state start-up check, the slice's
flow to GDS and its sign-off, the top's clock trunk and spread, the top's
routing, DRC, LVS, IR and electrical sign-off, flat timing with the clock
arrival table and the per-context port budget table, the hand-off views
(`make handoff`, all 33 built from T22's databases), the integration notes
and the pin plan. T22's own sign-off passed 27 checks with slack open; its
levels check, first failed on a stale slice run of the working build,
passed against a slice run at the present RTL
([runs/top_closure.rst](runs/top_closure.rst)).

Open, each in `signoff/pending`:

- Top and flat setup: -6.3 ps on 4 endpoints, the source ID through the
  table's 256-row check read into the broadcast copies (T22). U9's routed
  hauls lay on M3, at 77 to 97 ps a repeater stage; the next trial gives
  the critical hauls the upper layers.
- The slice's port budgets in its placed contexts (T22): the probe entry of
  pairs 2 and 3 needs up to 128 ps more than the 600 ps output budget gives
  the top, two outputs of pair 0 change up to 18.4 ps too late for the 8 ps
  early budget at FF, and in shift mode every scan port misses its half
  period, since each chain runs between two top ports that take half the
  period each. The budgets and the probe path must be revised together, which
  rebuilds the slice.
- The ECO stage's incremental route stopped with DRT-1231 in S6; until the
  pins beside the repair get fresh access, `make signoff` needs
  `ECO_ROUTE_ALL=1` for this database, and a complete clean run is still to
  be made.
- The insertion delay (545.0 ps) stands above the 535 ps aimed at for a
  tenth of margin; the latest sinks are the slices' stage 0 SRAMs and the
  spine's source table rows.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, the
OpenSTA binary `sta`, Yosys (with `read_slang`), Verilator, Icarus Verilog,
and KLayout's Python module (`$PYTHON_EXE`).

The sign-off command does not judge flat timing across the levels, the clock
targets across the levels, the slice's port budgets in its eight placed
contexts, the hold-buffer and SLVT shares, the channels, the scan chains or
the four-state start-up. The project's own scripts measure these, each in
`make signoff`, and each is seen to refuse a bad input that it makes itself:
`scripts/flat_timing` (flat timing at SS and FF in both modes, the clock
arrival table with the sinks that set each spread, insertion, skew and the
per-context port budget table), `scripts/cell_checks` (hold buffers, SLVT,
channels, the slice's start), `scripts/scan_shift_sim` (every chain),
`scripts/xcheck` (no unknown control output after each reset) and `make
formal` (the proof that one surviving control mutant changes no port, which
needs SymbiYosys with z3 and abc).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, mutants and coverage at both levels, the slice through placement with its floorplan check and scan shift, the top's synthesis, the early sign-off runs and the four-state start-up check |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, and the project's own checks; it runs for hours, outside CI |
| `make gds-slice`, `make views-slice`, `make gds-top` | the slice to GDS, its abstract and Liberty views, and the top to GDS with its ECO stage |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice` (and `-top`) | one stage of a level, with its report |
| `make scan-slice`, `make scan-top` | the scan shift simulation of a routed level, and its cut-chain case |
| `make check-floorplan` | the placed slice against its floorplan targets |
| `make formal` | the proof of [runs/mutants.rst](runs/mutants.rst), about 2 minutes |
| `make handoff` | the hand-off views of both levels into `build/handoff` from the last `make signoff` ([doc/integration.rst](doc/integration.rst)) |
| `make pin-plan`, `make picture` | the generated pin plan tables of the integration notes, and the layout picture |
| `scripts/unit_cells` | synthesized cells by unit for the plan's table |
| `scripts/flat_excerpt` | the flat timing and clock excerpt for `runs/` from a flat timing folder |

`.ci/run` installs what the checks need and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the package `iopmp_pkg` |
| `tb/`, `model/` | the testbench, the reference model and the SRAM simulation model |
| `constraints/` | SDC for each level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | the flow library: shared settings and the scan hooks in `flow/common`, one folder per level |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, plan, review table and integration notes (reStructuredText) |
| `formal/` | the proof harnesses of one surviving mutant |
| `runs/` | the run table, run records and `signoff.csv` |
| `scripts/` | CI and sign-off drivers, the project's own checks, the layout picture |
| `tests/cases/` | inputs that the project's own checks use |
