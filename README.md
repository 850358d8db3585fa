# Dividend-IOPMP

Dividend-IOPMP is the I/O physical memory protection checker that sits between
the PCIe and accelerator initiators and the coherent fabric. It checks every
DMA burst from four initiator ports against the 128 protection entries of the
burst's memory domain and answers allow or deny with a fault code, one check
per cycle at 1,067 MHz. It is built in ASAP7 as a top level, `iopmp`, whose own
logic is the spine, and eight mirrored instances of the hardened slice
`iopmp_slice`, each holding 16 entries of every domain in four SRAM stages.

![Routed top: eight slices with their cells (blue) and SRAMs (amber), the spine's and south block's cells (green) and the clock trunk (red)](runs/iopmp_layout.png)

The picture is the routed top of run T25 in [runs](runs/index.rst), drawn by
`make picture`'s script from the final databases of both levels: slices with
their cells (blue) and four SRAMs each (amber), the spine's repeaters and the
south block's cells (green), and the clock trunk up the spine's axis with its
four pair taps (red).

## Status

| Release | Commit | What it is | Figures | Rebuild |
|---|---|---|---|---|
| 1.0 | `62a823a` | first layout, signed off | slice S10, top T25 ([runs/make_signoff.rst](runs/make_signoff.rst)) | `make signoff` at `62a823a` |
| 1.1 | `0927e90` | release 1.0 with the 4 KB page rule added by an ECO on the routed top, signed off | S12, T27, T27Q ([runs/page_eco.rst](runs/page_eco.rst)) | `make signoff` at `0927e90` |
| 2.0 | main, not released | a new layout of release 1.1's function that gives back the top's hold-buffer area and cell power and carries spare cells | baseline S13, T28; trials T29 to T31, S14 to S20; first builds to the end S21, T32 ([runs/recovery.rst](runs/recovery.rst)) | `make signoff` on main |

Release 1.1 is what integration holds. A clean `make signoff` of `62a823a`
built both levels from a fresh clone to GDS in 4 hours 33 minutes and ended
with "every level and every own check passed", with SIGNOFF PASS at
`iopmp_slice` and `iopmp` and the release bars passed at both. A clean `make
signoff` of `0927e90` rebuilt release 1.0's databases unchanged, ran the ECO
on the routed top, and ended in 4 hours 53 minutes with SIGNOFF PASS at
`iopmp_slice`, `iopmp` and the ECO's own configuration, which main no longer
carries. The release bars passed at all three, and `make handoff-eco` at that
commit builds release 1.1's views.

Main now carries the page rule in its RTL (`rtl/iopmp_range.sv`), model and
testbench, as release 1.1's patches made them, and the testbench and model
are frozen for release 2.0. The slice's limits no longer add 3 mW to each
SRAM on top of the 3.0 mW that its view already gives at full load on the
workload, so releases 1.0 and 1.1 counted 6 mW a SRAM, and their power and
IR figures are 12 mW too high in each slice and 96 mW in the block
([doc/integration.rst](doc/integration.rst)). The figures in the table below
are release 1.0's (S10 and T25 at `62a823a`), measured under the old limits;
release 1.1 kept them (setup +33.8 ps, hold +10.2 ps at the top and +7.8 ps
flat, hold buffers 7.78%, IR drop 1.51%).

Release 2.0's flow on main (`1ee40c4` for the slice, `8b8d228` for the
top) has built the slice S21 to GDS and the top T32 through its detailed
route, whose final stage's held rounds left 176 and then 193 markers and
whose route of every net was still running when these records were written
([runs/recovery.rst](runs/recovery.rst)). S21's sign-off passed every check
but three: `slack` (setup -2.9 ps at one SRAM output path, after the final
stage's fallback routed every net again), `goals` (cell power 3.590 mW, 94.3%
of the baseline's 3.809 against a goal of 90%; cell area 2,577.2 um2 with
25.9 um2 of spares against 2,564.2; setup) and `record`. At global route T32
has 2,111 hold cells, 1,473 of them on paths into the ungated registers,
whose tree the spare flops had deepened from 2 to 3 levels to 6 to 7. The
flow at `79f23c0` holds the spare flops off the clock while the tree is
built and then puts each on its nearest register leaf
(`flow/common/spare_clock.tcl`); in a trial to global route from T32's
placement (T33) the top has 774 hold cells.

The plan's cell counts compare with the synthesized netlists; the placed
counts add repeaters, the clock trees and hold buffers, and are given apart.

Closed for releases 1.0 and 1.1: the specification (`doc/interface.rst`),
the plan (`doc/plan.rst`) with its cell table by unit and the port budgets
from the placed contexts, the review table (`doc/design_review.rst`), the
reference model, the RTL at full size, the top-level testbench with all
sixteen items passing, the slice's port testbench, mutants and coverage at
both levels in CI, the proofs that two surviving control mutants change no
port (`make formal`, [runs/mutants.rst](runs/mutants.rst)), scan insertion at
both levels with the scan shift simulation, the four-state start-up check,
both levels' flows to GDS from a clean clone with SIGNOFF PASS at each level
and at release, flat timing with the clock targets met at both corners and
the per-context port budget table, the hand-off views, the integration notes
and the pin plan, the page rule with its ECO (review rows E1 to E5), and the
clean `make signoff` of each release with its times by step.

Release 2.0, done so far: the base with the page rule in its RTL and the
frozen testbench and model; the baseline under the corrected limits (S13 and
T28, with the block's power at 136.3 mW against 232.68), with T28's flat
timing and hold-buffer classes; the power and hold-buffer breakdown scripts;
the spine's chains stitched again along the built tree, the hold repair in
two calls, the power recovery in each cell's own flavour, the leaf clock
buffers sized to their loads and the write data held still; spare cells at
both levels with their own check and their hand-off list; the final stage
at both levels (held-wire rounds, the route of every net as the recorded
fallback); the goals in both sign-off configurations, the top's hold-buffer
goal in the cell checks (T28 fails it with 4,495) and the flat slack goals
in flat timing.

Open for release 2.0:

- The final stage's held rounds do not converge: in S21 45 and then 63
  markers, all between a routed and a held net on the rules that the router
  does not apply to special wiring (corner spacing on M2, end-of-line rules
  on M4 and M5), so the stage fell back to the route of every net, which
  took S21's setup slack from +16.9 ps (the repair's estimate) to -2.9 ps.
  Guards on the held M4 and M5 line ends lowered round 1's markers from 45 to
  33 only. The fallback also makes a clean run of both levels longer than a
  working day.
- S21's setup slack (-2.9 ps) and goals: slice cell power 94.3% of the
  baseline (goal 90%), cell area 2,577.2 um2 with spares (goal 2,564.2).
- The spare flops' clock: on the root net during the tree stage they
  deepened the top's ungated register tree and drew 1,473 hold buffers at
  T32's global route. Held off the tree (`79f23c0`), the trial T33 has 774
  hold cells at global route, but the farthest spare flops hang on leaves up
  to 456 um away with up to 182 ps of clock slew; this is judged in trials to
  global route only. The spares take 1.305% of T32's cell area and 1.337% of
  T33's at global route.
- T32's final stage and sign-off, spine cell power at 90% of T28's, the top's
  hold buffers at 2,297 and 3.9%, and flat timing of release 2.0.
- The port buffer class: its registers stand behind gated subtrees that the
  tree builder makes deeper than the ungated leaves, and delay cells still
  fix it (420 hold cells in T32 at global route).
- The clean `make signoff` of release 2.0 and its release bars;
  `runs/signoff.csv` is recorded again only for release 2.0.

Open at every release:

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
