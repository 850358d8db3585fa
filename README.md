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

Release 1.0 is commit `62a823a`, and it is the signed-off release. A clean
`RECORD=1 make signoff` of that commit (slice S10, top T25) built both levels
from a fresh clone to GDS in 4 hours 33 minutes and ended with "every level
and every own check passed" ([runs/make_signoff.rst](runs/make_signoff.rst)).
`signoff run` gave SIGNOFF PASS at `iopmp_slice` and at `iopmp`, and `signoff
run --release` passed at both levels on the same databases. The project's own
checks passed: flat timing at SS and FF in both modes with the clock targets
and every slice port budget met in all eight contexts, the hold-buffer and
SLVT shares, the scan shift simulation, the four-state start-up check and the
mutant proofs. `make handoff` built every view from that run.

Release 1.1 is commit `0927e90`, and it is signed off. It adds one
functional change, made as an ECO on release 1.0's routed top: an INCR burst
whose bytes lie in two 4 KB pages is denied with fault code 6
([doc/interface.rst](doc/interface.rst), "Checked range"). A clean `make
signoff` of that commit (S12, T27, T27Q in
[runs/page_eco.rst](runs/page_eco.rst)) rebuilt release 1.0's slice and top
from a fresh clone, ran the ECO on the routed top, and ended in 4 hours 53
minutes with "every level and every own check passed". `signoff run` gave
SIGNOFF PASS at `iopmp_slice`, `iopmp` and `iopmp_eco`, the last with its
frozen table against the rebuilt top, its goals and its `record` check. The
rebuilt top's databases equal T26's, and its GDS differs from T26's only in
its date fields. The ECO added five gates, removed one and routed 24 nets
again in three rounds with every other wire held. `signoff run --release` passed at all three
configurations on the same databases, and `make handoff-eco` built all 34
files of its list from T27Q. The
project's own checks passed on the ECO's top: flat timing at both corners in
both modes with the clock targets and budgets, the hold-buffer and SLVT
shares, scan shift, the four-state start-up check and the mutant proofs.

Figures in the table are from S10 and T25 at `62a823a`; T26 and T27 repeated
them exactly, and T26Q and T27Q kept them (setup +33.8 ps, hold +10.2 ps at
the top and +7.8 ps flat, hold buffers 7.78%, IR drop 1.51%).

The plan's cell counts compare with the synthesized netlists; the placed
counts add repeaters, the clock trees and hold buffers, and are given apart.

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`)
with its cell table by unit and the port budgets from the placed contexts, the
review table (`doc/design_review.rst`), the reference model, the RTL at full
size, the top-level testbench with all sixteen items passing, the slice's port
testbench, mutants and coverage at both levels in CI, the proofs that two
surviving control mutants change no port (`make formal`,
[runs/mutants.rst](runs/mutants.rst)), scan insertion at both levels with the
scan shift simulation, the four-state start-up check, both levels' flows to
GDS from a clean clone with SIGNOFF PASS at each level and at release (S10,
T25), flat timing with the clock targets met at both corners and the
per-context port budget table (T25), the hand-off views (`make handoff`, all
34 files of its list built from T25 in its clean clone), the integration notes and the pin plan
(T25). For release 1.1: the page rule in the specification, the RTL, model and
testbench patches (the page cases fail on release 1.0's RTL and pass on
release 1.1's), the ECO's patch, placement and route scripts, its sign-off
configuration with its frozen table and goals, SIGNOFF PASS and the release
bars at all three configurations on S11, T26 and T26Q, the own checks on
T26Q's top, the hand-off views of release 1.1 (`make handoff-eco`), the
review rows E1 to E5, and the clean `make signoff` of release 1.1 with its
times by step (S12, T27, T27Q).

Open:

- The base final stage's route that keeps untouched wires stopped on a scan
  pin without access in T22, T24, T24E, T25 and T27, and make then routes
  every net again, which cost 43 minutes and a route of 66 minutes in T27. That stage stays as released so that
  make rebuilds release 1.0; the ECO's route holds every untouched wire
  instead. The cause inside the router is not found.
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
the four-state start-up. The project's own scripts measure these, each in
`make signoff`, and each is seen to refuse a bad input that it makes itself:
`scripts/flat_timing` (flat timing at SS and FF in both modes, the clock
arrival table with the sinks that set each spread, insertion, skew, the
per-context port budget table, and the worst paths through pins that a change
names), `scripts/cell_checks` (hold buffers, SLVT,
channels, the slice's start), `scripts/scan_shift_sim` (every chain),
`scripts/xcheck` (no unknown control output after each reset) and `make
formal` (the proofs that two surviving control mutants change no port, which
need SymbiYosys with z3 and abc).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, mutants and coverage at both levels, the slice through placement with its floorplan check and scan shift, the top's synthesis, the early sign-off runs and the four-state start-up check |
| `make signoff` | every level from a clean checkout to GDS, release 1.1's ECO on the routed top, `signoff run` at both levels and on the ECO, and the project's own checks on the ECO's top; it runs for hours, outside CI |
| `make eco-src`, `make eco-synth`, `make eco-gds`, `make scan-eco` | release 1.1: the patched sources in `build/eco/src`, their synthesis for the equivalence proof, the ECO on the routed top, and its scan shift |
| `make handoff-eco` | the hand-off views of release 1.1's top into `build/handoff-eco` |
| `make gds-slice`, `make views-slice`, `make gds-top` | the slice to GDS, its abstract and Liberty views, and the top to GDS with its ECO stage |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice` (and `-top`) | one stage of a level, with its report |
| `make scan-slice`, `make scan-top` | the scan shift simulation of a routed level, and its cut-chain case |
| `make check-floorplan` | the placed slice against its floorplan targets |
| `make formal` | the proofs of [runs/mutants.rst](runs/mutants.rst), about 5 minutes |
| `make handoff` | the hand-off views of both levels into `build/handoff` from the last `make signoff` ([doc/integration.rst](doc/integration.rst)) |
| `make pin-plan`, `make picture` | the generated pin plan tables of the integration notes, and the layout picture |
| `scripts/unit_cells` | synthesized cells by unit for the plan's table |
| `scripts/flat_excerpt` | the flat timing and clock excerpt for `runs/` from a flat timing folder |

`.ci/run` installs what the checks need and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the package `iopmp_pkg` |
| `tb/`, `model/` | the top-level and slice testbenches, the reference model and the SRAM simulation model |
| `constraints/` | SDC for each level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | the flow library: shared settings and the scan hooks in `flow/common`, one folder per level |
| `signoff/`, `designs/` | sign-off configurations (release 1.1's in `signoff/iopmp_eco.toml`) and the locked limits; a pending list stands there only while a miss is open |
| `eco/` | release 1.1's patches to the RTL, the model and the testbench |
| `doc/` | specification, plan, review table and integration notes (reStructuredText) |
| `formal/` | the proof harnesses of two surviving mutants |
| `runs/` | the run table, run records and `signoff.csv` |
| `scripts/` | CI and sign-off drivers, the project's own checks, the layout picture |
| `tests/cases/` | inputs that the project's own checks use |
