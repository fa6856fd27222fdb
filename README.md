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
at 100 MHz in the same outline, laid out anew from synthesis. Its revision B
carries 32 clusters of spare cells, and ECO 3 (`tda_100_eco3`), a metal-only
change on them, adds the ring register SATURATED and VERSION 0x0101. Every
delivered level carries a mend of two reset-domain crossings between `clk`
and `ring_clk`, made as the last edit of its revision's routed layout
(specification, section 18).

![Routed layout](doc/images/routed.png)

The specification, the interface specification, the integration notes and the
design review are in `doc/`.

## 1. Targets and results

The table below sets each target of the specification against the result of
release run 4, `make signoff` with the release bars on a clean clone of
commit 56a662f (`runs/release_4.rst`). Each level is the mend of the
reset-domain crossings on its revision's layout. The base and the first two
ECO revisions share the outline, the SRAM placement, the clock tree and the
grid. `tda_100` keeps the outline, pins, macros and grid, with its own cells
and clock tree, and its two levels keep every cell of revision B.

| Target (specification) | Limit | Base `tda` | `tda_eco1` | `tda_eco2` | `tda_100` (rev. B) | `tda_100_eco3` |
|---|---|---|---|---|---|---|
| Sign-off, release bars | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| clk at ss 1.60 V 100 C, 5% OCV, 0.35 ns setup uncertainty | 12.5 ns (grade: 10.0 ns), slack >= 0 | +1.984 ns | +1.759 ns | +0.705 ns | +0.317 ns | +0.316 ns |
| Scan shift at 20 MHz, ss | slack >= 0 | +8.534 ns | +8.534 ns | +8.534 ns | +5.981 ns | +5.750 ns |
| Hold at ff (and ss, tt), 0.05 ns uncertainty | slack >= 0 | +0.098 ns | +0.098 ns | +0.098 ns | +0.084 ns | +0.084 ns |
| Close latency, two lanes | at most 180 cycles | 145 | 145 | 145 | 145 | 145 |
| One line's events (8 merges a view, 8 closes) | at most 2,080 cycles | 1,757 | 1,757 | 1,757 | 1,757 | 1,757 |
| Descriptor lanes | 1 to 2, planned 2 | 2 | 2 | 2 | 2 | 2 |
| Port budgets (5.0, 6.8, 20 ns) and port register skew | met | met, 0.064 ns | met, 0.064 ns | met, 0.064 ns | met, 0.038 ns | met, 0.039 ns |
| Slew, capacitance, fanout | Liberty and SDC | met, worst slew 0.416 ns | met, 0.416 ns | met, 0.416 ns | met, 0.395 ns | met, 0.395 ns |
| Static IR drop, 5 mW a SRAM | 2% a rail | 0.44% | 0.44% | 0.44% | 0.49% | 0.49% |
| Power, workload at tt (estimate, SRAMs typical) | none | 125.7 mW | 125.8 mW | 125.8 mW | 143.6 mW | 143.7 mW |
| Outline: L, notch about 40%, 44% starting utilization | die area at most 8,218,543 um2 | 8,218,542 um2 | same | same | same | same |
| Pin sides and order | notch edges, south, west | 195 pins in table order | unchanged | unchanged | unchanged | unchanged |
| Placed cells (estimate 34,000) | estimate | 44,809 (30,277 synthesized) | 44,880 (30,704 synthesized) | 44,934 (30,948 synthesized) | 46,357 with 512 spare and tie cells (32,304 synthesized) | 46,357 (32,177 synthesized) |
| ECO disturbance | 150 added, 300 moved | mend: 71 added, 36 removed, 0 moved | ECO 1: 142 added, 0 moved; mend: 68 added, 0 moved | ECO 2: 56 added, 0 moved; mend: 66 added, 0 moved | mend: 0 added, 0 moved, 12 spares | ECO 3: 0 added, 0 moved, 31 spares; mend: 0 added, 0 moved, 22 spares |
| SRAM placement, clock tree, grid | frozen | unchanged, 4 new sinks | unchanged, 4 new sinks | unchanged, 4 new sinks | unchanged, 4 new sinks; base layers, met5 and via4 unchanged | unchanged, 8 new sinks; base layers, met5 and via4 unchanged |
| Equivalence with the RTL | proved | proved | proved | proved | proved | proved |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean |
| Metal density, the kit's density deck | at most 60% a layer | passed | passed | passed | passed | passed |
| Mutants (`runs/mutants_1.rst`) | 85% all, 70% control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.68% lines, 98.25% branches | 99.68%, 98.25% | 99.68%, 98.25% | 99.69%, 98.26% | 99.69%, 98.28% |

## 2. Status

Release 1.3 (commit 56a662f) is the current release. Release run 4 (`make
signoff` with the release bars on a clean clone of that commit,
`runs/release_4.rst`) gave `SIGNOFF PASS` at all five levels, passed every
own check and built the four hand-off views, and every layout rebuilt bit
for bit from the committed files. Later commits change only this README,
the documents in `doc/` and the run records.
`signoff/pending` is empty.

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
  (`runs/rebuild_1.rst`, `runs/release_4.rst`). The cells that the layout
  adds are listed by step in `runs/layout_cells_1.rst`.
- ECO 1 and ECO 2 as scripted edits of the routed database, each proved equal
  to its patched RTL (`runs/eco_1.rst`, `runs/eco_2.rst`). The speed grade,
  laid out from synthesis on the same floorplan (`runs/grade_1.rst` to
  `runs/grade_4.rst`), and its revision B with 32 spare clusters held to
  their plan by `make check-spares` (specification, section 16). ECO 3 as a
  metal-only edit of revision B on 31 spares (`runs/eco_3.rst`), with
  `make mask-compare` and the bench run `test=saturated` (review findings
  R28 to R33).
- The mend of the reset-domain crossings (specification, section 18;
  `runs/rdc_1.rst`, `runs/rdc_2.rst`). The control request takes a third
  clk stage, the snapshot copies have no clk reset, and the ring clears
  SNAPSHOT bit 0 from a synchronized copy of the clk side's armed flag and
  completes a snapshot from a third acknowledge stage. On the base, ECO 1
  and ECO 2 the mend is a functional edit of 66 to 71 cells with 4 new
  flops and no cell moved. On revision B and ECO 3 it is a metal-only edit
  on spares with no cell added or moved. `make reset-crossing` forces what
  a two-state simulation cannot show (a late synchronizer with a mixed
  control word, `rst_n` at byte 2 of a counter read, `rst_n` with a
  snapshot pending). Every case fails on the five revisions without the
  mend and passes on the five mended copies, and its test swaps the two.
- The interface specification states the pix_sol that starts counting,
  errors past a missing pix_sol, the free codes around an irregular line,
  when N meets MIN_COUNT, the crossing of CONTROL and MIN_COUNT writes, the
  514 cycles of a clear, the unnamed register bits, events while a view is
  off, and a status or SATURATED read when `rst_n` falls.
- Hand-off views (`make handoff`, not committed) of the base, `tda_eco2`,
  `tda_100` and `tda_100_eco3`. In release run 4 each corner's timing model
  agreed with the routed block within 5.3 ps, and the port slack of the
  delivered views alone was within 5.2 ps of sign-off's (integration notes,
  sections 8.2, 8.4 and 10).
- The first cycle after a view's bank clear ends (review R27): `make
  clear-end` shows that no event is taken there in the base, `tda_eco2` and
  `tda_100`, and fails on a queue that takes it. `test=late_segmenter`
  covers a late segmenter at a `clk` reset or a bank clear.

Open and limits:
- The SRAMs have only a typical view in the kit. Their paths are timed on it at
  every corner with a 10% derate, so every SRAM slack is an estimate, and the
  SRAMs' power is the specification's 5 mW each plus what their view states.
- Density at block level is only the kit's density deck, in sign-off's DRC
  check. It bounds each layer's metal over the whole block and has no
  minimum and no windows, which are for the chip's check (integration
  notes, section 7, and `runs/density_1.rst`).
- Mutant 12 (the descriptor clock gate's test enable held on) survives at
  every level, because it changes only power and no port can tell it
  apart. Mutant 100, in the divider's digit selection, is equivalent by
  reasoning (specification, verification section), but sign-off proves it
  only in runs that get enough CPU time (`runs/mutants_1.rst`). In release
  run 4 sign-off proved it equivalent at `tda` and `tda_eco1`, set it aside
  by a rule of its own, without proof, at `tda_eco2`, and left it a
  survivor at `tda_100` and `tda_100_eco3`.
- No spare flop and no free `buf_8` is left within 150 um of the ring and
  status registers in `tda_100_eco3`, so a further metal-only change there
  must reach farther (specification, section 18.2). The metal-only edit's
  own slew check reads the new nets slower than sign-off does (0.50 ns
  against at most 0.395 ns in ECO 3's mend).
- ECO 3's front flags sit in a cluster 230 um from `tda_status`, because the
  status clusters hold one `buf_8` each (specification, section 17.3).
- A snapshot that the clk domain takes shortly before `rst_n` falls can
  complete at the ring and have bit 0 cleared one or two ring_clk cycles
  later, and it is not taken again, so the controller writes SNAPSHOT again
  (interface specification, section 5.2). The reset-crossing bench models
  the reply's setup window with a 0.5 ns estimate, exercises one clock
  phase, and leaves the acknowledge synchronizers' late resolution out.
- ECO 3's bench holds 12 runs, sign-off's limit, and the twelve took 45 s
  in Verilator in release run 3, over the 40 s that the bench's settings
  give per run set. Not covered by it: a descriptor counted at the snapshot's own edge,
  both flags set in one snapshot, and a small close with N between 1 and
  MIN_COUNT - 1.
- The saturation run is not one of the sign-off's bench runs (33 s in
  Verilator, 4 s in the simulator), so the coverage figures do not include it.
- CI (`.ci/run`, `make ci`) runs the benches in the simulator, which gives 0
  for the mended ECO 3's SATURATED read at `rst_n` where Verilator gives the
  last copy. Only sign-off's Verilator runs see that case. CI passed in
  460 s on a clean clone of commit b6bce1b with an empty `HOME`.
- The mended ECO 3's DEF keeps one net without a pin (`eco3_rear_copy`),
  left by the metal-only edit (`runs/release_4.rst`, section 6).
- `make -n signoff` is not a dry run, because the ECO copies' recipes call
  make and copy and patch the checkout again. A whole sign-off at -j 6 must
  run alone: a make target that remakes an ECO copy while a sign-off reads
  it can break that sign-off.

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
| `make reset-crossing` | The directed bench of the reset-domain crossings on the five revisions before the mend, where each case must fail, and on the five mended copies, where each must pass |
| `make synth` | Synthesizes the flat netlist into `build/tda/synth/` |
| `make equivalence` | Proves the synthesized netlist equal to the RTL |
| `make equivalence-final` | Proves the routed netlist equal to the RTL |
| `make flow-place` | Floorplan, macros, pins, grid, scan swap and placement |
| `make flow-check`, `make check-placed` | Hold the placed layout to the floorplan, scan and constraint targets |
| `make flow-final` | Clock trees, routing, fill and GDS of the base |
| `make checks` | Scan shift simulation, four-state reset simulation, ECO room figures, each with its failing test |
| `make eco-src`, `make eco-test` | Patched copies of the ECO revisions, the grade and the mended levels (`*_rdc`) under `build/eco/`, and their benches on RTL |
| `make eco-layout` | Each ECO as a scripted edit of the routed database before it, and the mend on the base, ECO 1 and ECO 2 (`eco-layout-tda_rdc` and so on) |
| `make eco-checks`, `make eco-equivalence` | Chain trace, frozen SRAM and grid check, scan and reset simulations, and equivalence of each ECO netlist with its patched RTL |
| `make grade-layout`, `make grade-checks`, `make grade-early` | The speed grade's synthesis and layout in its patched copy, its own checks, and the early sign-off of its placement |
| `make check-spares`, `make check-spares-test`, `make grade-spares` | The placed or routed layout against its spare plan, the check's own test, and both on the placed grade |
| `make eco-layout-tda_100_eco3`, `make eco-checks-tda_100_eco3`, `make eco-equivalence-tda_100_eco3` | ECO 3 as a metal-only edit of revision B, its chain, scan, reset and stop checks, and its equivalence with the patched RTL |
| `make eco-layout-tda_100_rdc`, `make eco-layout-tda_100_eco3_rdc` | The mend as a metal-only edit of revision B and of ECO 3 |
| `make mask-compare`, `make mask-compare-levels`, `make mask-compare-test` | Revision B's GDS and grid compared with ECO 3's, and with both mended grade levels', on the layers a metal-only change must keep, and the compare's own test |
| `make handoff REV=base`, `REV=tda_eco2`, `REV=tda_100` or `REV=tda_100_eco3`, `make handoff-check` | Hand-off views in `build/handoff/REV/`, the timing model check and the port slack check of the delivered views |
| `make model` | The Murphi models of the event link and the bank pipeline (outside CI) |
| `make signoff` | From a clean checkout: the base, both ECOs, the grade's revision B, ECO 3, the sign-off of each level, the own checks and the hand-off views |
| `make signoff SIGNOFF_RESUME=1` | The same, taking each level that passed in an earlier run of the target at the same commit, flags and sign-off version, with its report and inputs unchanged (`scripts/signoff_resume.py`); a whole release run is longer than one working session here |
| `make signoff-resume-test` | The resume marks refuse a changed input, report, commit, flag or verdict |
| `make ci` | What CI runs (`.ci/run`) |

A whole sign-off at -j 6 needs up to about 45 GB of memory (45.1 GB at
most in release run 3, in ECO 3's sign-off) and must run alone on the
machine. `build/` is a link to a folder outside the checkout in development,
and in a clean checkout it is an ordinary folder. Runs are recorded in `runs/`
(`runs/runs.csv` and one record for each run that decided something). Open
items stand in `signoff/pending`, which holds the sign-off misses and, under
keys without a colon, the project's own.

## 4. Releases

Each release's record in `runs/` gives its run, verdicts, figures and times.

- Release 1.0, commit 937d127: the base and both ECOs. A `make signoff` with
  the release bars on a clean clone of commit b53132a rebuilt every level;
  `tda` passed, and the ECO levels passed on the release layouts once commit
  937d127 had added two record rows (`runs/release_1.rst`).
- Release 1.1, commit 7134115: adds the grade `tda_100`, stand-alone SDCs in
  the hand-off views and the second ECO's late segmenter run. One `make
  signoff` under the release bars on a clean clone gave `SIGNOFF PASS` at
  all four levels in 10,593 s, with every own check and three hand-offs
  (`runs/release_2.rst`).
- Release 1.2, commit f2ada75: adds revision B of the grade with 32 spare
  clusters and its new clock tree, ECO 3 as a metal-only edit on it, the
  mask compare, and the resume marks of `make signoff`. Its `make signoff`
  under the release bars ran on clean clones in two parts, 15,792 and 11,334
  s, because it is longer than one working session here, and gave `SIGNOFF
  PASS` at all five levels, with every own check and four hand-offs; the
  final DEFs of the first three levels equal release 1.1's
  (`runs/release_3.rst`). Release 1.1's grade layout still rebuilds bit for
  bit from its release commit.
- Release 1.3, commit 56a662f: the first release with the mend of the
  reset-domain crossings, at every level as the last edit of each
  revision's routed layout. Its `make signoff` under the release bars ran
  on one clean clone in two parts and gave `SIGNOFF PASS` at all five
  levels, with every own check and four hand-offs, and every final DEF
  rebuilt bit for bit (`runs/release_4.rst`).
