# Dividend-IOPMP

Dividend-IOPMP is the I/O physical memory protection checker that sits between
the PCIe and accelerator initiators and the coherent fabric. It checks every
DMA burst from four initiator ports against the 128 protection entries of the
burst's memory domain and answers allow or deny with a fault code, one check
per cycle at 1,067 MHz. It is built in ASAP7 as a top level, `iopmp`, whose own
logic is the spine, and eight mirrored instances of the hardened slice
`iopmp_slice`, each holding 16 entries of every domain in four SRAM stages.

![Routed top: eight slices beside the spine, the south block at the bottom](runs/iopmp_layout.png)

The picture is the routed top of run T20 in [runs](runs/index.rst), drawn
by `make picture` from its final database: slice outlines and pins, the
spine and south block filled by their M2 rails.

## Status

The design is not signed off. The slice is: clean `make signoff` runs
(S4 at `0636cc6`, S5 at `1517fba`) built it from a fresh clone to GDS, and
`signoff run` gave SIGNOFF PASS with the same figures both times. The top is
routed, and its sign-off has one open item: setup misses by 19.3 ps on 12
endpoints inside the spine (run T20, the final stage of `5477ec4` on the
routed database of T18). Its routing, DRC, LVS, IR drop, electrical limits,
clocks, equivalence, simulations, coverage and mutants pass. Flat timing
across both levels misses setup on the same path and meets hold and every
clock target, with the spread of `clk` at FF 0.1 ps inside its limit.

The last `make signoff` run (S5, T21) rebuilt the top from a clean clone to
a routed database identical byte for byte to T18's, but its final stage was
killed by the kernel for memory while another top's router was running, so
that run produced no top GDS and no top sign-off. T20 applies the present
final stage to that same database. A complete `make signoff` run of the
present commit is still to be made.
The RTL is frozen as of commit `b862a33` (see
[the run record](runs/make_signoff.rst)).

Slice figures are from S4 and S5 (commits `0636cc6` and `1517fba`), and top
and flat figures from T20 (commit `5477ec4`, whose flow and RTL the present
commit keeps unchanged; [runs/top_route.rst](runs/top_route.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock | 937 ps, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | slice +10.3 ps setup, +11.0 ps hold (FF); top -19.3 ps setup, +2.4 ps hold; flat -19.3 ps setup, +10.2 ps hold (FF); all extracted | S4, S5, T20 |
| Latency, request to response, no contention | at most 12 cycles | 11 cycles | bench `latency` |
| Throughput | one check per cycle | 100.0000% over 10,240 cycles | bench `workload` |
| Slice cells | about 21,000 planned | 22,424 at `STAGES` = 4 | S4, S5 |
| Spine cells | about 13,000 planned | 27,583 placed, 4,115 of them hold buffers; 215,487 cells at both levels | T20, `scripts/cell_checks` |
| Slice starting utilization | 54%, 1.5:1, short edge on the spine | 54.01%, 157.680 x 105.840 um, west edge 105.840 um | S4 |
| Top outline | from the slices | 365.040 x 522.720 um | T20 |
| Channels between slices | at most 12 um | 10.8 um | T20, `scripts/cell_checks` |
| Insertion delay | at most 595 ps | 545.3 ps largest, flat, SS | T20, `scripts/flat_timing` |
| Skew | 80 ps in a slice, 100 ps across levels | 54.0 ps in a slice (SS), 91.1 ps across levels at SS and 99.9 ps at FF, flat | T20, `scripts/flat_timing` |
| Clock slew | 60 ps at TT | slice 42.5 ps, top 39.0 ps | S4, T20 |
| Hold buffers | under 10% of cell area | slice 3.22%, top 7.00%, flat 3.87% | T20, `scripts/cell_checks` |
| SLVT share | at most 28% of cells | 0% | T20, `scripts/cell_checks` |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.32%, top 1.463% | S4, T20 |
| Mutants | 26 of 30, 14 of 20 | top 26/30 and 18/20, slice 30/30 and 16/20 | S4, T20, CI |
| RTL coverage | 90% of lines and branches | top 99.5% and 99.4%, slice 100% and 100% | S4, CI |
| DRC, LVS | no class of error beyond a stock block's | slice clean; top clean (DRC on 393 of 1,961 windows, as `signoff` samples them) | S4, T20 |
| Scan | every chain shifts | ten chains of the routed top and slices shift; a cut chain is refused | T20, `scripts/scan_shift_sim` |

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`), the reference model, the RTL at
full size and frozen, the testbench with all twelve runs passing, mutants and
coverage at both levels in CI, scan insertion at both levels with the scan
shift simulation, the four-state start-up check, the slice's flow to GDS and
its sign-off (SIGNOFF PASS), the slice's hand-off views (abstract with pin
cut-outs, Liberty for each corner from its own session), the top's clock
trunk and padding, the top's routing, ECO stage and GDS, the top's routing,
DRC, LVS, IR and electrical sign-off, the flat timing run with the clock
arrival table, and `make signoff`.

Open: setup at the top and in flat timing, listed in `signoff/pending`
(-19.3 ps, T20). The ECO's repair saw those paths at +25 ps or better and
then routed every net again; its estimates for the nets that it repairs need
to come closer to their routed wires, or a second round must follow. The
path is a single cycle by the RTL, and taking the source table's word one
cycle later in the sequencer would give it two
([runs/top_route.rst](runs/top_route.rst)). Then
one `make signoff` run of the present commit must complete. The bench's
open weakness is control mutant 109 of the top's draw (stage 0's check flag
in slice 5 reset to 1); [runs/mutants.rst](runs/mutants.rst) gives the
reading of the RTL by which it changes no port, which no proof has
confirmed, and the reasons why the other survivors show at no legal
stimulus. The spine has 27,583 cells against the 13,000 planned, 4,115 of
them hold buffers (7.00% of its cell area).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, the
OpenSTA binary `sta`, Yosys (with `read_slang`), Verilator, Icarus Verilog,
and KLayout's Python module (`$PYTHON_EXE`).

The sign-off command does not judge flat timing across the levels, the clock
targets across the levels, the hold-buffer and SLVT shares, the channels, the
scan chains or the four-state start-up. The project's own scripts measure
these, each in `make signoff`, and each is seen to refuse a bad input that it
makes itself: `scripts/flat_timing` (flat timing at SS and FF in both modes,
the clock arrival table, insertion and skew), `scripts/cell_checks` (hold
buffers, SLVT, channels, the slice's start), `scripts/scan_shift_sim` (every
chain) and `scripts/xcheck` (no unknown control output after each reset).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, mutants and coverage at both levels, the slice through placement with its floorplan check and scan shift, the top's synthesis, the early sign-off runs and the four-state start-up check |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, and the project's own checks; it runs for hours, outside CI |
| `make gds-slice`, `make views-slice`, `make gds-top` | the slice to GDS, its abstract and Liberty views, and the top to GDS with its ECO stage |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice` (and `-top`) | one stage of a level, with its report |
| `make scan-slice`, `make scan-top` | the scan shift simulation of a routed level, and its cut-chain case |
| `make check-floorplan` | the placed slice against its floorplan targets |

`.ci/run` installs what the checks need and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the package `iopmp_pkg` |
| `tb/`, `model/` | the testbench, the reference model and the SRAM simulation model |
| `constraints/` | SDC for each level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | the flow library: shared settings and the scan hooks in `flow/common`, one folder per level |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, plan and review table (reStructuredText) |
| `runs/` | the run table, run records and `signoff.csv` |
| `scripts/` | CI and sign-off drivers, the project's own checks, the layout picture |
| `tests/cases/` | inputs that the project's own checks use |
