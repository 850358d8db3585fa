# Dividend-IOPMP

Dividend-IOPMP is the I/O physical memory protection checker that sits between
the PCIe and accelerator initiators and the coherent fabric. It checks every
DMA burst from four initiator ports against the 128 protection entries of the
burst's memory domain and answers allow or deny with a fault code, one check
per cycle at 1,067 MHz. It is built in ASAP7 as a top level, `iopmp`, whose own
logic is the spine, and eight mirrored instances of the hardened slice
`iopmp_slice`, each holding 16 entries of every domain in four SRAM stages.

![Placed top: eight slices beside the spine, the south block at the bottom](runs/iopmp_place.png)

The picture is the placed top on the abstract of the placed slice
(`make picture`, from run T10 in [runs](runs/index.rst)).

## Status

The design is not signed off. The RTL, testbench and constraints are at full
size. The slice has been taken to GDS and through one full sign-off run,
which ended OPEN (run F1). The top has been placed on the slice's abstract
but not routed. The slice has no scan yet. Figures come from commit `b8c8786`
(slice, F1) and `1d351a4` (top placement, T10), with the testbench of
`30898e5`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock | 937 ps, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | slice +37.8 ps setup, +8.6 ps hold, extracted; top +19.9 ps after placement, ideal clocks | F1, T10 |
| Latency, request to response, no contention | at most 12 cycles | 11 cycles | bench `latency` |
| Throughput | one check per cycle (99.99%) | 100.0000% over 10,240 cycles | bench `workload` |
| Slice cells | about 21,000 planned | 22,547 at `STAGES` = 4 | S1 |
| Slice starting utilization | 54%, 1.5:1, short edge on the spine | 53.7%, 157.248 x 105.840 um | S3 |
| Channels between slices | at most 12 um | 10.8 um | T10 |
| Insertion delay | at most 595 ps | slice 216 to 234 ps from its `clk` pin; top not built | F1 |
| Skew | 80 ps in a slice, 100 ps across levels | 18.0 ps in the slice; across levels not measured | F1 |
| Hold buffers | under 10% of cell area | 2.3% in the slice | F1 |
| SLVT share | at most 28% of cells | 0% (slice routed, top placed) | F1, T10 |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.56%; top not measured | F1 |
| Mutants | 26 of 30, 14 of 20 | top 26/30 and 19/20, slice 30/30 and 16/20 | M2 |
| RTL coverage | 90% of lines and branches | top 99.5% of lines and 99.4% of branches, slice 100% and 100% | `signoff --only coverage` at `2a94e2e` |
| DRC, LVS | no class of error beyond a stock block's | slice: LVS passes, 25 V1.S.3 markers; top not routed | F1 |
| Flat timing, clock arrival table | both levels, extracted | not run | |

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`), the reference model, the RTL at
full size, the testbench with all twelve runs passing, mutants and coverage
at both levels, placement of both levels within the period, and the slice's
flow to GDS.

Open: scan insertion in the flow (the hooks and the scan shift simulation
exist and pass on copies of the placed databases, and the four-state start-up
check runs in CI), the slice's open sign-off items in `signoff/pending` (scan
ports, V1.S.3 beside the grid's via stacks, one slew on a constant select,
the first record row), the top's clock tree, routing and sign-off, flat
timing, the clock arrival table, and the RTL freeze.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, and KLayout's Python module
(`$PYTHON_EXE`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, mutants and coverage at both levels, the slice through placement, the floorplan check and the early sign-off runs |
| `make place-slice`, `make cts-slice`, `make route-slice`, `make gds-slice` | the slice's flow stage by stage |
| `make views-slice`, `make place-top` | the slice's abstract and Liberty views, and the top through detailed placement |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `signoff run signoff/iopmp.toml --only design,bench` | the testbench on the RTL |

`.ci/run` installs what the checks need and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the package `iopmp_pkg` |
| `tb/`, `model/` | the testbench, the reference model and the SRAM simulation model |
| `constraints/` | SDC for each level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | the flow library: shared settings in `flow/common`, one folder per level |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, plan and review table (reStructuredText) |
| `runs/` | the run table and run records |
| `scripts/` | the CI script, the floorplan check and the layout picture |
