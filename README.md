# tda: texture descriptor accumulator

`tda` is the texture descriptor accumulator of an optical sorter's vision chip,
a flat sky130hd block clocked at 80 MHz. It takes the segmenter's front and rear
pixel streams, keeps LBP and co-occurrence histograms of every labelled object in
six SRAM banks, merges and closes objects on the segmenter's events, and sends an
eleven-beat descriptor of each closed object to the classifier. Ten SRAM macros
sit in an L-shaped outline with the segmenter in the northeast notch. Two
functional ECOs follow the signed-off base. `tda_eco1` rounds the LBP fractions
to nearest, and `tda_eco2` adds to it an event ready that falls at six of eight
queue entries. A speed grade, `tda_100`, has `tda_eco2`'s function with `clk`
at 100 MHz in the same outline, laid out anew from synthesis.

![Routed layout](doc/images/routed.png)

The specification, the interface specification, the integration notes and the
design review are in `doc/`.

## 1. Targets and results

The table below sets each target of the specification against the measured
result. Every figure comes from release run 2 on the clean clone of commit
7134115 (`runs/release_2.rst`), unless the row names another run. The base and
the ECO revisions share the outline, the SRAM placement, the clock tree and
the grid. `tda_100` keeps the outline, pins, macros and grid, with its own
cells and clock tree.

| Target (specification) | Limit | Base `tda` | `tda_eco1` | `tda_eco2` | `tda_100` |
|---|---|---|---|---|---|
| clk at ss 1.60 V 100 C, 5% OCV, 0.35 ns setup uncertainty | 12.5 ns (`tda_100`: 10.0 ns), slack >= 0 | +1.984 ns | +1.759 ns | +0.705 ns | +0.274 ns |
| Scan shift at 20 MHz, ss | slack >= 0 | +8.537 ns | +8.537 ns | +8.537 ns | +5.955 ns |
| Hold at ff (and ss, tt), 0.05 ns uncertainty | slack >= 0 | +0.098 ns | +0.098 ns | +0.098 ns | +0.089 ns |
| Close latency, two lanes | at most 180 cycles | 145 | 145 | 145 | 145 |
| One line's events (8 merges a view, 8 closes) | at most 2,080 cycles | 1,757 | 1,757 | 1,757 | 1,757 |
| Descriptor lanes | 1 to 2, planned 2 | 2 | 2 | 2 | 2 |
| Port budgets (5.0, 6.8, 20 ns) and port register skew | met | met, 0.064 ns | met, 0.064 ns | met, 0.064 ns | met, 0.111 ns |
| Slew, capacitance, fanout | Liberty and SDC | met | met | met | met |
| Static IR drop, 5 mW a SRAM | 2% a rail | 0.44% | 0.44% | 0.44% | 0.50% |
| Power, workload at tt (estimate, SRAMs typical) | none | 125.9 mW | 125.9 mW | 125.9 mW | 144.9 mW |
| Outline: L, notch about 40%, 44% starting utilization | die area at most 8,218,543 um2 | 8,218,542 um2 | same | same | same |
| Pin sides and order | notch edges, south, west | 195 pins in table order | unchanged | unchanged | unchanged |
| Placed cells (estimate 34,000) | estimate | 44,774 (30,688 synthesized) | 44,848 | 44,904 | 46,828 (32,228 synthesized) |
| ECO disturbance | 150 added, 300 moved | | 142 added, 0 moved | 56 added, 0 moved | |
| SRAM placement, clock tree, grid | frozen | | unchanged | unchanged | new tree, same macros and grid |
| Equivalence with the RTL | proved | proved (routed netlist, recheck run 2) | proved (patched RTL) | proved (patched RTL) | proved (grade RTL and `tda_eco2`'s; routed netlist, recheck run 2) |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean |
| Metal density, the kit's density deck (density run 1) | at most 60% a layer | 11.3% to 32.3% | same | same | 11.4% to 32.3% |
| Mutants (`runs/mutants_1.rst`) | 85% all, 70% control | 29 of 30, 19 or 20 of 20 | 29 of 30, 19 or 20 of 20 | 29 of 30, 20 of 20 (19 of 20 in recheck run 1) | 29 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 99.68% lines, 98.23% branches | 99.68%, 98.23% | 99.68%, 98.23% | 99.68%, 98.24% |

## 2. Status

The RTL is frozen at commit 495a295 and the outline with it (commit 01f4531).
The two ECOs and the speed grade are patches in `eco/` on that RTL. All four
levels, `tda`, `tda_eco1`, `tda_eco2` and `tda_100`, are signed off under the
release bars in release run 2 (release 1.1, commit 7134115), which gives the
figures above, and nothing is pending. Later commits were signed off one level
at a time (section 4.3).

Closed:
- Specification, interface, Murphi models, reference model and testbench (ten
  runs, with a registered segmenter model and a queue fill run), which
  `make test` runs in the simulator in 14 s, four-state from X, or in
  Verilator as sign-off does (`make test BENCH_SIM=verilator`). The count
  saturation run checks N, a pair count and 16-bit bins at their limits
  against the model.
- Constraints of both modes, synthesis and equivalence, the L floorplan with
  macro, pin and grid scripts, scan stitched by clock branch, clock trees,
  routing, fill and GDS, rebuilt bit for bit from a clean checkout
  (`runs/rebuild_1.rst`). The cells that the layout adds are listed by step
  in `runs/layout_cells_1.rst`.
- ECO 1 and ECO 2 as scripted edits of the routed database, each proved equal
  to its patched RTL (`runs/eco_1.rst`, `runs/eco_2.rst`).
- The speed grade, a patched copy of `tda_eco2` laid out on the same
  floorplan with the event queue's ready logic restructured (design review
  R27, `runs/grade_1.rst` to `runs/grade_3.rst`).
- Hand-off views of the base, `tda_eco2` and `tda_100` (`make handoff`, not
  committed). Each corner's timing model agrees with the routed block at that
  corner within 6.0 ps (`runs/recheck_1.rst`), and the port slack of the
  delivered views alone is within 4.6 ps of sign-off's (integration notes,
  sections 8.2, 8.4 and 10).
- The first cycle after a view's bank clear ends (design review R27). The
  interface specification states it (section 3.3), and `make clear-end` shows
  that the bench's reset run offers an event there in the base, `tda_eco2`
  and `tda_100`, that none is taken, and that the run fails on a queue that
  takes it. A late segmenter at the start of a `clk` reset or a bank clear is
  covered by `test=late_segmenter`, which passes on `tda_eco2` and `tda_100`
  (specification, section 14.3).

Open and limits:
- The SRAMs have only a typical view in the kit. Their paths are timed on it at
  every corner with a 10% derate, so every SRAM slack is an estimate, and the
  SRAMs' power is the specification's 5 mW each plus what their view states.
- Density at block level is only the kit's density deck, which sign-off runs
  in its DRC check since commit 320a1b9. It bounds each layer's metal over the
  whole block from above and has no minimum and no windows, which are for the
  chip's check (integration notes, section 7). Its DRC check passed alone at
  every level (`runs/density_1.rst`), and whole sign-offs with it passed at
  `tda`, `tda_eco2` and `tda_100` (`runs/recheck_2.rst`), not at `tda_eco1`.
- Mutant 12 (the descriptor clock gate's test enable held on) survives in
  every revision, because it changes only power and no port can tell it
  apart. Mutant 100, in the divider's digit selection, is equivalent by
  reasoning (specification, verification section), but sign-off proves it
  only in runs that get enough CPU time, so control logic reads 19 or 20 of
  20 at `tda`, `tda_eco1` and `tda_eco2` (`runs/mutants_1.rst`, and
  `runs/release_2.rst`, section 4). At `tda_100` the sign-off of recheck run
  2 set mutant 100 aside by a rule of its own, without proof, and drew
  another, so the grade's 20 of 20 rests on that rule. The rule's stated
  reason (a RAM's idle pins, unused reads, word order or scan mode) does not
  fit a divider condition, and why it took the mutant there alone was not
  found (`runs/recheck_2.rst`).
- Neither ECO adds a register, so the ECO script's path for new flops (scan
  flop on an existing clock leaf and chain) ran only on a variant outside the
  project.
- The saturation run is not one of the sign-off's bench runs (33 s in
  Verilator, 4 s in the simulator), so the coverage figures do not include it.
- CI (`.ci/run`, `make ci`) passed in 12 minutes 55 s on a clean clone of
  commit 31543db, within its aim of 20 minutes (`runs/recheck_1.rst`).
  Sign-off's bench, mutant and coverage checks are its longest path (12.7
  minutes at 12 cores). The CI service reported 782 s for commit cb6a2b1 and
  1,631 s for commit 9d31065, where a clean-clone run here of commit f011ef8,
  which differs from it only in run records and this README, took 1,522 s.
- `make -n signoff` is not a dry run, because the ECO copies' recipes call
  make and copy and patch the checkout again.
- No clean-clone `make signoff` of a commit after release 1.1 was run (section
  4.3). Under the release bars nothing was reported open at any level in
  release run 2.

## 3. Use

The project needs the machine's EDA tools: synthesis, place and route,
simulation and equivalence tools (which tool runs each step, and their
versions, are in `tools/README.rst`), Verilator, OpenROAD, KLayout, Magic and
Netgen, the sky130A kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. The
make targets are the following.

| Command | What it does |
|---|---|
| `make test` | Builds the testbench and runs every bench run (the project's test command) |
| `make saturation` | Saturates N, a pair count and 16-bit bins over 1,030 lines, against the model |
| `make clear-end` | The reset run with a probe in each event queue at the end of a bank clear, in three revisions, and on a queue that takes the event there |
| `make synth` | Synthesizes the flat netlist into `build/tda/synth/` |
| `make equivalence` | Proves the synthesized netlist equal to the RTL |
| `make equivalence-final` | Proves the routed netlist equal to the RTL |
| `make flow-place` | Floorplan, macros, pins, grid, scan swap and placement |
| `make flow-check`, `make check-placed` | Hold the placed layout to the floorplan, scan and constraint targets |
| `make flow-final` | Clock trees, routing, fill and GDS of the base |
| `make checks` | Scan shift simulation, four-state reset simulation, ECO room figures, each with its failing test |
| `make eco-src`, `make eco-test` | Patched copies of both ECO revisions under `build/eco/`, and their benches on RTL |
| `make eco-layout` | Each ECO as a scripted edit of the routed database before it |
| `make eco-checks`, `make eco-equivalence` | Chain trace, frozen SRAM and grid check, scan and reset simulations, and equivalence of each ECO netlist with its patched RTL |
| `make grade-layout`, `make grade-checks`, `make grade-early` | The speed grade's synthesis and layout in its patched copy, its own checks, and the early sign-off of its placement |
| `make handoff REV=base`, `REV=tda_eco2` or `REV=tda_100`, `make handoff-check` | Hand-off views in `build/handoff/REV/`, the timing model check and the port slack check of the delivered views |
| `make model` | The Murphi models of the event link and the bank pipeline (outside CI) |
| `make signoff` | From a clean checkout: the base, both ECOs, the grade, the sign-off of each level, the own checks and the hand-off views |
| `make ci` | What CI runs (`.ci/run`) |

A whole sign-off needs about 30 GB of memory and must run alone on the
machine. `build/` is a link to a folder outside the checkout in development,
and in a clean checkout it is an ordinary folder. Runs are recorded in `runs/`
(`runs/runs.csv` and one record for each run that decided something). Open
items stand in `signoff/pending`, which holds the sign-off misses and, under
keys without a colon, the project's own.

## 4. Releases

### 4.1 Release 1.0

Release 1.0 is commit 937d127. A `make signoff` with the release bars on a
clean clone of commit b53132a rebuilt every level in 5,790 s. `tda` gave
`SIGNOFF PASS` with every own check passing, and `tda_eco1` and `tda_eco2`
failed only the record check, for two goal figures without a row. Commit
937d127 adds those rows and changes nothing else, and both ECO levels then
gave `SIGNOFF PASS` on the release layouts. The record is `runs/release_1.rst`.

### 4.2 Release 1.1

Release 1.1 is commit 7134115. It adds the grade `tda_100`, stand-alone SDCs
in the hand-off views and the second ECO's late segmenter bench run to
release 1.0's three revisions. One `make signoff SIGNOFF_FLAGS="--release -j 6"`
on a clean clone of it, with an empty `HOME`, rebuilt all four levels in
10,593 s and gave `SIGNOFF PASS` at each, with every own check and the three
hand-offs passing (release run 2). The final DEF of `tda` was
ee4daa43cc1e406f, as in release 1.0, and that of `tda_100` df72ad3d60775788,
as in grade runs 2 and 3. The record is `runs/release_2.rst`.

### 4.3 Work since release 1.1

The commits since release 1.1 (e93979d to HEAD) change neither the design
nor the layouts of the four levels. The project's own runs moved to the
team's tools (`tools/README.rst`), the hand-off model check covers every
corner, and sign-off's DRC check gained the kit's density deck. Each level
was laid out or edited again, equal bit for bit, and signed off alone with
release run 2's figures, but for `tda_eco2`'s control mutants (19 of 20 in
recheck runs 1 and 2). The routed
netlists of the base and the grade were proved equal to their RTL
(`make equivalence-final`), because sign-off's RTL check leaves about 420
compare points of the lanes' contrast products to random cycles. No
clean-clone `make signoff` of a commit after release 1.1 was run (about five
hours on this machine). The record is `runs/release_2.rst`, section 4.
