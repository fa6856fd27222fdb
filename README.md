# tda: texture descriptor accumulator

`tda` is the texture descriptor accumulator of an optical sorter's vision chip,
a flat sky130hd block clocked at 80 MHz. It takes the segmenter's front and rear
pixel streams, keeps LBP and co-occurrence histograms of every labelled object in
six SRAM banks, merges and closes objects on the segmenter's events, and sends an
eleven-beat descriptor of each closed object to the classifier. Ten SRAM macros
sit in an L-shaped outline with the segmenter in the northeast notch. Two
functional ECOs follow the signed-off base: `tda_eco1` rounds the LBP fractions
to nearest, and `tda_eco2` adds to it an event ready that falls at six of eight
queue entries. A speed grade, `tda_100`, has `tda_eco2`'s function with `clk`
at 100 MHz in the same outline, laid out anew from synthesis.

![Routed layout](doc/images/routed.png)

The specification is in `doc/`: `specification.rst` (units, pipelines,
floorplan, clocks, power grid, budgets, verification and the speed grade), `interface.rst`
(ports, registers, descriptor format, pin order), `integration.rst` (for the
chip team, with the hand-off views) and `design_review.rst`.

## Release

Release 1.1 is commit 7134115: release 1.0's three revisions, the 100 MHz
grade `tda_100`, stand-alone SDCs in the hand-off views, and the second ECO's
late segmenter bench run. One `make signoff SIGNOFF_FLAGS="--release -j 6"` on
a clean clone of it, with an empty `HOME`, rebuilt all four levels from the
checkout in 10,593 s (release run 2, `runs/release_2.rst`). `tda`,
`tda_eco1`, `tda_eco2` and `tda_100` each gave `SIGNOFF PASS` under the
release bars, every own check passed, and the hand-off views of the base,
`tda_eco2` and `tda_100` were built and passed their model and port slack
checks. The final DEF of `tda` was ee4daa43cc1e406f before and after, as in
release 1.0, and that of `tda_100` df72ad3d60775788, as in grade runs 2 and
3. Commits after release 1.1 change neither the design nor its layouts (see
below).

Since release 1.1 (commits e93979d to HEAD) the project's own runs use the
team's tools: the testbench runs in the project's simulator, four-state from
X, in place of Verilator, which sign-off still runs, and the layout checks
read the DEF in the layout tool in place of OpenROAD. The hand-off model
check compares each corner's model, not the slow one alone, and CI runs
sign-off's bench checks beside its layout steps. On this checkout the base,
`tda_eco1` and the grade were laid out again, equal bit for bit to release
1.1 (ee4daa43cc1e406f, 4a11176683e2d699 and df72ad3d60775788), and gave
`SIGNOFF PASS` under the present sign-off command with release run 2's
figures (`runs/recheck_1.rst`). `tda_eco2` was then edited again, equal bit
for bit (0084eefdda476568), and gave `SIGNOFF PASS` (31 checks, setup
+0.705 ns, hold +0.098 ns; control mutants 19 of 20, survivor 100), and its
hand-off views, built from that run at commit cb6a2b1, passed the model check
at every corner and the port slack check (same record). Since commit 320a1b9
sign-off's DRC check also runs the kit's density deck; those whole runs came
before it, and the DRC check with it passed alone at all four levels on the
same layouts (`runs/density_1.rst`); whole sign-offs with it then passed at
`tda`, `tda_eco2` and `tda_100` with the same figures (`runs/recheck_2.rst`),
and the routed netlists of the base and the grade were proved equal to their
RTL (`make equivalence-final`), where sign-off's RTL check leaves about 420
compare points of the lanes' contrast products to random cycles. The
interface specification now states the first cycle after a bank clear
(section 3.3), and `make clear-end`, run by CI and `make signoff`, shows that
the bench's reset run tests it. No clean-clone `make signoff` of a commit
after release 1.1 was run (about five hours on this machine); the levels were
signed off one at a time, as above.

Release 1.0 is commit 937d127. One `make signoff SIGNOFF_FLAGS="--release -j 6"`
on a clean clone of commit b53132a rebuilt every level from the checkout in
5,790 s (`runs/release_1.rst`). The base `tda` gave `SIGNOFF PASS` under the
release bars, with every own check passing. `tda_eco1` and `tda_eco2` passed
30 checks each and failed only the record check, which found no row in
`runs/signoff.csv` for two goal figures of theirs. Commit 937d127 adds those
rows, written by `signoff --record`, and changes nothing else. On the release
layouts with those rows, `signoff run --release` gave `SIGNOFF PASS` at both
`tda_eco1` and `tda_eco2` (31 checks each; the first run at `tda_eco1` was
killed for lack of memory beside the other and was run again alone).

## Targets and results

Every figure comes from release run 2 on the clean clone of commit 7134115
(`runs/release_2.rst`), unless the row names another run. The base and the
ECO revisions share the outline, the SRAM placement, the clock tree and the
grid. `tda_100` keeps the outline, pins, macros and grid, with its own cells
and clock tree.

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

## Status

The RTL is frozen at commit 495a295 and the outline with it (commit 01f4531);
the two ECOs and the speed grade are patches in `eco/` on that RTL. All four
levels, `tda`, `tda_eco1`, `tda_eco2` and `tda_100`, are signed off under the
release bars (release 1.1, release run 2), and nothing is pending.

Closed:
- Specification, interface, Murphi models, reference model and testbench (ten
  runs, with a registered segmenter model and a queue fill run; `make test`
  builds and runs them in the simulator in 14 s, four-state from X, and
  `make test BENCH_SIM=verilator` in Verilator, as sign-off does),
  and a count saturation run (`make saturation`) that checks N, a pair count and
  16-bit bins at their limits against the model.
- Constraints of both modes, synthesis and equivalence, the L floorplan with
  macro, pin and grid scripts, scan stitched by clock branch, clock trees,
  routing, fill and GDS, rebuilt bit for bit from a clean checkout
  (`runs/rebuild_1.rst`).
- The cells that the layout adds, by step (`runs/layout_cells_1.rst`): the
  shift-mode hold buffers that came from chains hopping between clock branches
  were removed at their cause.
- ECO 1 and ECO 2 as scripted edits of the routed database, 142 and 56 cells
  added, none moved, SRAMs, clock tree and grid unchanged, each proved equal to
  its patched RTL (`runs/eco_1.rst`, `runs/eco_2.rst`).
- Hand-off views of the base, `tda_eco2` and `tda_100` (`make handoff`, not
  committed): GDS, LEF abstract with the L outline, Liberty at three corners,
  netlists with and without supplies, SPEF, stand-alone SDCs for each mode and
  corner, and the pin table. The timing models agree with the routed block
  within 6.0 ps at ss (release run 2), and each corner's model with the block
  at its own corner within 5.2, 2.7 and 1.9 ps at ss, tt and ff on the base
  and `tda_eco2` (5.3 ps at ss on `tda_eco2`) and 6.0, 3.4 and 2.1 ps on the
  grade (`runs/recheck_1.rst`); a model of one corner read as another's fails
  the check. A timer session on the delivered views alone gives every
  port's slack within 4.6 ps of sign-off's (`make handoff-check`, integration
  notes, sections 8.2, 8.4 and 10).
- The speed grade `tda_100` (`clk` at 10.0 ns): a patched copy of `tda_eco2`
  synthesized and laid out on the same floorplan, with the event queue's ready
  logic restructured (design review R27). Path classes at placement and after
  routing, and the settings tried and not taken, are in `runs/grade_1.rst` to
  `runs/grade_3.rst`; setup +0.274 ns, hold +0.089 ns at sign-off.
- Mutant figures: why control logic reads 19 or 20 of 20 from run to run
  (`runs/mutants_1.rst`).
- The first cycle after a view's bank clear ends, where the event queue's
  ready and room are still the ones formed in the clear (found by reading
  the RTL, design review R27): the interface specification states it
  (section 3.3), and `make clear-end` shows that the bench's reset run offers
  an event in that cycle in the base, `tda_eco2` and `tda_100`, none is
  taken, and the run fails on a queue that takes it (specification, section
  14.3).
- A late segmenter at the start of a `clk` reset or a bank clear, where ready
  and the room for the last two entries close together: `test=late_segmenter`
  in the second ECO's bench, passing on `tda_eco2` and `tda_100`
  (specification, section 14.3).

Open and limits:
- The SRAMs have only a typical view in the kit. Their paths are timed on it at
  every corner with a 10% derate, so every SRAM slack is an estimate, and the
  SRAMs' power is the specification's 5 mW each plus what their view states.
- Density at block level is only the kit's density deck, which sign-off runs
  in its DRC check since commit 320a1b9: it bounds each layer's metal from
  above over the whole block (at most 60%; the block holds 11% to 32%) and
  has no minimum and no windows. Its DRC check passed alone at every level
  (`runs/density_1.rst`), and whole sign-offs with it passed at `tda`,
  `tda_eco2` and `tda_100` (`runs/recheck_2.rst`); `tda_eco1` had its DRC
  check alone. A windowed or minimum density is for the
  chip's check (integration notes, section 7).
- One mutant survives in every revision: the descriptor clock gate's test
  enable held on, which changes only power, and no port can tell it apart
  (specification, verification section). Mutant 100, in the divider's digit
  selection, is equivalent by reasoning (same section). Sign-off's proof of it
  needs about the CPU time that sign-off allows, which varies from run to run,
  so at `tda`, `tda_eco1` and `tda_eco2` some runs prove it and draw a mutant that the
  testbench catches (20 of 20 in control logic) and others leave it a
  survivor (19 of 20), on the same design and draw. Release run 1 gave 19 of
  20 at `tda` and 20 of 20 at `tda_eco1`, the release run of commit
  55169ab the reverse (`runs/mutants_1.rst`), release run 2 19 of 20 at
  both and 20 of 20 at `tda_eco2`, and the runs in `runs/recheck_1.rst` 19
  of 20 at all three. At `tda_100` sign-off's run of recheck run 2 set
  mutant 100 aside by a rule of its own, without proof, whose stated reason
  (a RAM's idle pins, unused reads, word order or scan mode) does not fit a
  divider condition, and drew another, so the grade's 20 of 20 rests on
  that rule; why the rule took it there and not at the base or `tda_eco2`
  was not found
  (`runs/recheck_2.rst`).
- Neither ECO adds a register, so the ECO script's path for new flops (scan
  flop on an existing clock leaf and chain) ran only on a variant outside the
  project.
- The saturation run is not one of the sign-off's bench runs (33 s in
  Verilator, 4 s in the simulator), so the coverage figures do not include it.
- CI (`.ci/run`, `make ci`) passed in 12 minutes 55 s on a clean clone of
  commit 31543db with an empty `HOME` and the machine otherwise idle, within
  its aim of 20 minutes (`runs/recheck_1.rst`). Sign-off's bench, mutant and
  coverage checks, which build the bench in Verilator, run beside the layout
  steps and are the longest path (12.7 minutes at 12 cores). The CI service
  reported 782 s for commit cb6a2b1 and 1,631 s for commit 9d31065, where a clean-clone run here of
  commit f011ef8, which differs from it only in run records and this README,
  took 1,522 s.
- `make -n signoff` is not a dry run: make runs the ECO copies' recipes, which
  call make, and they copy and patch the checkout again.
- Under the release bars nothing was reported open at any level in release
  run 2.

## Use

The project needs the machine's EDA tools: synthesis, place and route,
simulation and equivalence tools (which tool runs each step, and their
versions, are in `tools/README.rst`), Verilator, OpenROAD, KLayout, Magic and
Netgen, the sky130A kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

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
machine. `build/` is a link to a folder outside the checkout in development;
in a clean checkout it is an ordinary folder.

Runs are recorded in `runs/` (`runs/runs.csv` and one record for each run that
decided something). Open items stand in `signoff/pending`, which holds the
sign-off misses and, under keys without a colon, the project's own.
