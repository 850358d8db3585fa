# Dividend-IOPMP

Dividend-IOPMP is the I/O physical memory protection checker that sits between
the PCIe and accelerator initiators and the coherent fabric. It checks every
DMA burst from four initiator ports against the 128 protection entries of the
burst's memory domain and answers allow or deny with a fault code, one check
per cycle at 1,067 MHz. It is built in ASAP7 as a top level, `iopmp`, whose own
logic is the spine, and eight mirrored instances of the hardened slice
`iopmp_slice`, each holding 16 entries of every domain in four SRAM stages.

![Routed top: eight slices with their cells (blue) and SRAMs (amber), the spine's and south block's cells (green) and the clock trunk (red)](runs/iopmp_layout.png)

The picture is release 1.2's routed top, run T36 in [runs](runs/index.rst), drawn by
`make picture`'s script from the final databases of both levels: slices with
their cells (blue) and four SRAMs each (amber), the spine's repeaters and the
south block's cells (green), and the clock trunk up the spine's axis with its
four pair taps (red).

## Status

| Release | Commit | What it is | Figures | Rebuild |
|---|---|---|---|---|
| 1.0 | `62a823a` | first layout, signed off | slice S10, top T25 ([runs/make_signoff.rst](runs/make_signoff.rst)) | `make signoff` at `62a823a` |
| 1.1 | `0927e90` | release 1.0 with the 4 KB page rule added by an ECO on the routed top, signed off; what integration holds | S12, T27, T27Q ([runs/page_eco.rst](runs/page_eco.rst)) | `make signoff` at `0927e90` |
| 1.2 | `0ddfdc7` | release 1.1's function with the main reset repairs and the spine's grid without M7 straps, laid out again at both levels from main's flow, with spare cells; at GDS, not signed off | S26, T36 ([runs/reset_repair.rst](runs/reset_repair.rst)) | `make signoff` at `0ddfdc7` |
| main | `70fe39c` | release 1.2's function on the mended flow; slice at GDS, 27 of 28 sign-off checks; top routed, not signed off | S29F, T40 ([runs/reset_repair.rst](runs/reset_repair.rst)) | `make signoff` at `1edbb3f` |
| 2.0 | deferred | area and power recovery on a new base | trials and first builds S13 to S25, T28 to T34 ([runs/recovery.rst](runs/recovery.rst)) | |

Release 1.2 mends three faults of release 1.1's top. A ring write that the
main side had finished is no longer answered with an error when `rst_n`
falls just after it: the main reset leaves the acknowledge toggle alone, and
the main side answers an access that its reset cuts short with an error. No
request is taken at an edge at which the logic behind its port is in reset:
the main reset synchronizer has three stages, and the ports' ready registers
are cleared from the second. The core grid has no M7 straps over the spine
and the south block, whose M5 straps reach M8 through via stacks, so M7 there
is left to the spine's signals. The slice's RTL is unchanged, but both
levels were laid out again with main's flow, which carries spare cells and a
final stage after the route (held wires at the slice, the route of every net
at the top), so release 1.2 is a new layout. Its slice
is 157.248 um wide against release 1.1's 157.680 (the outline follows the
synthesized area at 54% starting utilization) and its top 364.176 um wide
against 365.040, so it is not a drop-in replacement at the outline. The page
ECO's patches, scripts and sign-off configuration are kept under `eco/`,
outside the build and CI; they run at `0927e90`, where `make eco-gds` drives
them.

Release 1.2 is not signed off. Its slice, S26, reached GDS and views and
passed 27 of its 28 sign-off checks (setup +14.5 ps at SS, hold +9.5 ps at
FF, cell power 3.378 mW, IR drop 0.23%). `equiv` left 12 of its 32 spare flops undecided, because
each spare flop takes the nearest leaf that clocks a flop, through clock
gates as well. Its scan shift, spare check, four-state start-up check and
formal proofs pass. The top, T36, reached GDS at `0ddfdc7`, whose final stage
routes every net again after its repair (4,101 s, no violation). Its
sign-off passed every check but six: `drc` (the grid's M5-to-M8 via stacks,
whose M6 and M7 landings stand 1.54 um tall), `clocks` (97.1 ps of clock
slew at spare flops in the spine's register-free strip, on leaves up to
450 um away), `electrical` (12 pins over the 320 ps slew limit), `equiv`
(six spare flops behind clock gates), `levels` (the slice's `equiv`) and
`goals` (hold +2.9 ps at FF against release 2.0's +5 ps). Setup was +15.6 ps
and IR drop 0.55% against the top's 2.0% share. Its scan shift, cell and
spare checks pass (727 hold buffers, 1.58% of the top's cell area). Flat
timing with S26 fails 14 items: the far spare flops reach 720.4 ps of
insertion and spread the clock over 241.5 ps, pair 3's slice inputs arrive
up to 116.7 ps past the slice's budget, and flat setup (+3.4 ps) and hold
(+2.9 ps) miss release 2.0's goals. Each miss stands in `signoff/pending` with its figure and
cause, and [runs/reset_repair.rst](runs/reset_repair.rst) gives the runs.
The top's ECO stage for the spare clocks and the slew misses stopped in its
one run (T36E) with DRT-1231 in the router's third pass, and no database
came of it. `runs/signoff.csv` holds T36's top figures.

Main's flow after `0ddfdc7` mends these causes. The slice's spare flops
stay on the clock net through the tree stage, so they take ungated leaves,
and the top's spare flops take ungated leaves outside the strip beside the
slices. pdngen builds the spine's M5-to-M8 stacks with at most 7 rows. A
held round of the final stage that the router stops falls back to the
route of every net, and an ECO stage at both levels
(`flow/common/final_eco.tcl`) repairs slew and setup on the extracted wires
and routes the changed nets. S29F, main's slice at `2e005d0`, passed 27 of
its 28 sign-off checks, every register proved: setup +11.8 ps at SS, hold
+10.3 ps at FF, cell area 2,553.4 um2. It misses only release 2.0's cell
power goal, 3.4458 mW against 3.428, and its figures are in
`runs/signoff.csv`. T40, main's top on S29F at `70fe39c`, was routed clean
and its sign-off, on the database before the ECO stage, had passed every
check that ended: every register proved, clock slew within the limit, IR
drop, LVS and routing, setup +21.6 ps at SS and hold +12.1 ps at FF, with
938 hold buffers (2.00% of the top's cell area). Five pins stay over the
slew limit at SS (worst 362.5 ps), which the ECO stage repairs, and its
route, which the router stopped with DRT-1231, is retried since `1edbb3f`.
Flat timing on T40 with S29F meets every clock target (insertion 563.2 ps,
spread 88.5 ps across both levels, 78.9 ps inside a slice) and misses pair
3's slice input budget by up to 22.2 ps and the flat setup goal (+5.4 ps
against +10). DRC, mutants and the ECO's database on T40 had not ended when
these figures were taken, so the top is not signed off.

Figures in the table are release 1.1's, which integration holds: S10 and T25
at `62a823a`, which release 1.1's clean rebuild (S12, T27) repeated and its
ECO (T27Q) kept. Power and IR figures marked "at 6 mW a SRAM" were measured
under limits that added 3 mW to each SRAM's own 3 mW, so they are 12 mW too
high in each slice and 96 mW in the block
([doc/integration.rst](doc/integration.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock | 937 ps, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | slice +13.2 ps setup, +7.8 ps hold (FF); top +33.8 ps setup, +10.2 ps hold (FF); flat +33.8 ps setup, +7.8 ps hold (FF); all extracted | S10, T25 |
| Latency, request to response, no contention | at most 12 cycles | 11 cycles | bench `latency` |
| Throughput | one check per cycle | 100.0000% over 10,240 cycles | bench `workload` |
| Slice cells | 21,000 planned | 22,424 synthesized at `STAGES` = 4 | S10, `scripts/unit_cells` |
| Spine cells | 17,600 planned (first 13,000) | 17,435 synthesized; 27,827 placed, with repeaters, the clock tree and 4,594 hold buffers | `scripts/unit_cells`, T25 `scripts/cell_checks` |
| Slice starting utilization | 54%, 1.5:1, short edge on the spine | 54.00%, 157.680 x 105.840 um (16,688.9 um2 of 16,700), west edge 105.840 um | S10, `scripts/cell_checks` |
| Top outline | from the slices, at most 191,000 um2 | 365.040 x 522.720 um (190,813.7 um2) | T25 |
| Channels between slices | at most 12 um | 10.8 um | T25, `scripts/cell_checks` |
| Insertion delay | at most 595 ps | 543.3 ps at SS, 346.3 ps at FF, largest over every sink, flat | T25, `scripts/flat_timing` |
| Skew | 80 ps in a slice, 100 ps across levels | 47.5 ps in a slice at SS (21.3 ps at FF); across levels 79.0 ps at SS and 57.6 ps at FF; flat | T25, `scripts/flat_timing` |
| Slice port budgets in all eight contexts | the slice's own budgets | all met: inputs +16.5 ps latest (SS) and +12.2 ps earliest (FF), outputs +14.7 ps (SS) and +21.5 ps (FF) | T25, `scripts/flat_timing` |
| Power, TT workload | no limit | block 232.66 mW, slice 28.13 mW (at 6 mW a SRAM) | T27Q, S12 |
| Clock slew | 60 ps at TT | slice 45.8 ps, top 36.0 ps | S10, T25 |
| Hold buffers | under 10% of cell area | slice 2.19%, top 7.78%, flat 3.16% | T25, `scripts/cell_checks` |
| SLVT share | at most 28% of cells | 0% | T25, `scripts/cell_checks` |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.29%, top 1.51% (at 6 mW a SRAM) | S10, T27Q |
| Mutants | 26 of 30, 14 of 20 | top 27/30 and 19/20, slice 30/30 and 15/20 at release; slice 19/20 with its port testbench; the survivors of a stage check flag and of an idle SRAM read proved to change no port | S10, T25, [runs/mutants.rst](runs/mutants.rst) |
| RTL coverage | 90% of lines and branches | top 99.5% and 99.4%, slice 100% and 100% | S10, T25 |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels (DRC on the windows that `signoff` samples) | S10, T25 |
| Scan | every chain shifts | every chain of the routed top and slices shifts; a cut chain is refused | T25, `scripts/scan_shift_sim` |

The plan's cell counts compare with the synthesized netlists; the placed
counts add repeaters, the clock trees and hold buffers, and are given apart.

Closed: the specification (`doc/interface.rst`), with the reset edges, the
ring's response bound, the `STATUS` lag and the clock ratios as built; the
plan (`doc/plan.rst`) with its cell table by unit and the port budgets from
the placed contexts; the review table (`doc/design_review.rst`); the reference
model; the RTL at full size; the top-level testbench with all sixteen items
passing, including main resets swept over entry and source writes and the
port check at every main reset under saturated traffic, and slow-clock
stretches that catch the held ring data and the ring-reset discard; the
slice's port testbench; mutants and coverage at both levels in CI; the proofs
that two surviving control mutants change no port (`make formal`,
[runs/mutants.rst](runs/mutants.rst)); scan insertion at both levels with the
scan shift simulation; the four-state start-up check; the hand-off views,
integration notes and pin plan; releases 1.0 and 1.1 signed off from clean
clones, with the page ECO (review rows E1 to E5).

Open:

- Release 1.2's top fails `drc`, `clocks`, `electrical`, `equiv`, `levels`
  and `goals`, and flat timing fails 14 items (`signoff/pending`), and no
  hand-off views of release 1.2 are made.
- The top on main's flow, T40, is routed; its DRC, mutants and the ECO
  stage's database are not yet measured, five pins are over the slew limit
  at SS before that stage, and flat timing misses pair 3's slice input
  budget by up to 22.2 ps (`signoff/pending`).
- Main's slice (S29F) misses release 2.0's cell power goal by 0.018 mW
  (`iopmp_slice:goals`).
- Release 1.2's outlines are 0.432 um narrower than release 1.1's at the
  slice and 0.864 um at the top.
- Release 2.0 is deferred. Its goals stay in both sign-off configurations
  and in the own checks; S26 meets the slice's (cell power 3.378 mW against
  3.428, cell area 2,554.1 um2 against 2,564.2).
- The slice's draw at release counts the top-level testbench alone, which
  cannot see the slice outputs that the top leaves open, so it stands at 15
  of 20 in control logic (14 needed). With the slice's port testbench, which
  `signoff` counts outside a release, it is 19 of 20.
- The SRAM has no layout and only a typical timing view, so figures that rest
  on it are estimates ([doc/integration.rst](doc/integration.rst)).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, the
OpenSTA binary `sta`, Yosys (with `read_slang`), Verilator, Icarus Verilog,
and KLayout's Python module (`$PYTHON_EXE`).

The sign-off command does not judge flat timing across the levels, the clock
targets across the levels, the slice's port budgets in its eight placed
contexts, the hold-buffer and SLVT shares, the channels, the scan chains or
the four-state start-up, the spare cells or the goals that flat timing and
the top's hold buffers carry. The project's own scripts measure these, each
in `make signoff`, and each is seen to refuse a bad input that it makes
itself: `scripts/flat_timing` (flat timing at SS and FF in both modes, the
clock arrival table with the sinks that set each spread, insertion, skew, the
per-context port budget table, the worst paths through pins that a change
names, and with `--setup-goal` and `--hold-goal` release 2.0's flat slack
goals), `scripts/cell_checks` (hold buffers, SLVT, channels, the slice's
start, and the top's hold-buffer goal), `scripts/spare_check` (names, ties,
open outputs, places, reach and share of the spares),
`scripts/scan_shift_sim` (every chain),
`scripts/xcheck` (no unknown control output after each reset) and `make
formal` (the proofs that two surviving control mutants change no port, which
need SymbiYosys with z3 and abc).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, mutants and coverage at both levels, the slice through placement with its floorplan check and scan shift, the top's synthesis, the early sign-off runs and the four-state start-up check |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, and the project's own checks; it runs for hours, outside CI |
| `make gds-slice`, `make views-slice`, `make gds-top` | the slice to GDS, its abstract and Liberty views, and the top to GDS with its final repair stage |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice` (and `-top`) | one stage of a level, with its report |
| `make scan-slice`, `make scan-top` | the scan shift simulation of a routed level, and its cut-chain case |
| `make check-floorplan` | the placed slice against its floorplan targets |
| `make formal` | the proofs of [runs/mutants.rst](runs/mutants.rst), about 5 minutes |
| `make handoff` | the hand-off views of both levels into `build/handoff` from the last `make signoff` ([doc/integration.rst](doc/integration.rst)) |
| `make pin-plan`, `make picture` | the generated pin plan tables of the integration notes, and the layout picture |
| `scripts/unit_cells` | synthesized cells by unit for the plan's table |
| `make power-slice`, `make power-top` | power at TT of one stage's database (`POWER_DB`, global route by default) on the workload activity of a sign-off run (`POWER_ACTIVITY`), to judge a change before routing |
| `scripts/power_breakdown` | a sign-off run's power by group, unit and cell class, with each SRAM's clock, leakage and pin power apart |
| `scripts/hold_classes`, `scripts/scan_hops` | hold buffers by the endpoint class that each serves, with the worst path of each class, and the hold slack of every scan hop, on any stage's database |
| `scripts/flat_excerpt` | the flat timing and clock excerpt for `runs/` from a flat timing folder |

`.ci/run` installs what the checks need and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the package `iopmp_pkg` |
| `tb/`, `model/` | the top-level and slice testbenches, the reference model and the SRAM simulation model |
| `constraints/` | SDC for each level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | the flow library: shared settings and the scan hooks in `flow/common`, one folder per level |
| `signoff/`, `designs/` | sign-off configurations and the locked limits; a pending list stands there only while a miss is open |
| `doc/` | specification, plan, review table and integration notes (reStructuredText) |
| `formal/` | the proof harnesses of two surviving mutants |
| `runs/` | the run table, run records and `signoff.csv` |
| `scripts/` | CI and sign-off drivers, the project's own checks, the layout picture |
| `tests/cases/` | inputs that the project's own checks use |
