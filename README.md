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

The design is at trial-netlist stage: full-size RTL, testbench, constraints,
and both levels placed at 937 ps. It is not signed off. No level has been
routed, so no sign-off run beyond the function checks and the early
constraint runs has been made. The figures below come from commit `1d351a4`
(RTL and flow) with the testbench of `30898e5`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock | 937 ps, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | slice +54.8 ps, top +19.9 ps setup WNS after placement, ideal clocks | S3, T10 |
| Latency, request to response, no contention | at most 12 cycles | 11 cycles | bench `latency` |
| Throughput | one check per cycle (99.99%) | 100.0000% over 10,240 cycles | bench `workload` |
| Slice cells | about 21,000 planned | 22,547 at `STAGES` = 4 | S1 |
| Slice starting utilization | 54%, 1.5:1, short edge on the spine | 53.7%, 157.248 x 105.840 um | S3 |
| Channels between slices | at most 12 um | 10.8 um | T10 |
| SLVT share | at most 28% of cells | 0% (slice and top, placed) | S3, T10 |
| Mutants | 26 of 30, 14 of 20 | top 26/30 and 19/20, slice 30/30 and 16/20 | M2 |
| RTL coverage | 90% of lines and branches | top 99.5% of lines and 99.4% of branches, slice 100% and 100% | `signoff --only coverage` at `2a94e2e` |
| Insertion delay, skew | 595 ps, 100 ps across levels, 80 ps in a slice | not measured: no clock tree yet | |
| Hold buffers | under 10% of cell area | not measured: no clock tree yet | |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | not measured | |
| Hold at FF, routing, DRC, LVS, flat timing | sign-off | not run | |

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`), the reference model, the RTL at
full size, the testbench with all twelve runs passing, mutants at both levels,
and placement of both levels within the period.

Open: scan insertion in the flow (the hooks and the scan shift simulation
exist and pass on copies of the placed databases, and the four-state start-up
check runs in CI), clock trees, routing, GDS, the slice views from the routed slice,
every sign-off check after placement, flat timing, the clock arrival table,
and the RTL freeze. Coverage already runs in CI. `signoff/pending` lists the misses of sign-off
runs made so far (none at present).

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
| `make place-slice`, `make views-slice`, `make place-top` | the flow through detailed placement, the slice's abstract and Liberty views |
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
