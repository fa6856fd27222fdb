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

The table below sets each target of the specification against the measured
result. Each level is the mend of the reset-domain crossings on its revision's
layout. The `tda` and `tda_100` columns come from the sign-offs of the mended
levels at commit d61c02a (runs `rdc_signoff_tda` and `rdc_signoff_tda_100`,
`runs/rdc_1.rst`), and the `tda_eco1` column from that of
`rdc_signoff_tda_eco1` at commit a37a512, the `tda_eco2` column from that
of `rdc_signoff_tda_eco2` at commit ec1b2b3, and the `tda_100_eco3` column
from that of `rdc_signoff_tda_100_eco3` at commit 1d12742
(`runs/rdc_2.rst`). The base and the first two ECO revisions
share the outline, the SRAM placement, the clock tree and the grid. `tda_100`
keeps the outline, pins, macros and grid, with its own cells and clock tree,
and its two levels keep every cell of revision B.

| Target (specification) | Limit | Base `tda` | `tda_eco1` | `tda_eco2` | `tda_100` (rev. B) | `tda_100_eco3` |
|---|---|---|---|---|---|---|
| Sign-off of the mended level |  | `SIGNOFF PASS` (`rdc_signoff_tda`) | `SIGNOFF PASS` (`rdc_signoff_tda_eco1`) | `SIGNOFF PASS` (`rdc_signoff_tda_eco2`) | `SIGNOFF PASS` (`rdc_signoff_tda_100`) | `SIGNOFF PASS` (`rdc_signoff_tda_100_eco3`) |
| clk at ss 1.60 V 100 C, 5% OCV, 0.35 ns setup uncertainty | 12.5 ns (grade: 10.0 ns), slack >= 0 | +1.984 ns | +1.759 ns | +0.705 ns | +0.317 ns | +0.316 ns |
| Scan shift at 20 MHz, ss | slack >= 0 | +8.534 ns | +8.534 ns | +8.534 ns | +5.981 ns | +5.750 ns |
| Hold at ff (and ss, tt), 0.05 ns uncertainty | slack >= 0 | +0.098 ns | +0.098 ns | +0.098 ns | +0.084 ns | +0.084 ns |
| Close latency, two lanes | at most 180 cycles | 145 | 145 | 145 | 145 | 145 |
| One line's events (8 merges a view, 8 closes) | at most 2,080 cycles | 1,757 | 1,757 | 1,757 | 1,757 | 1,757 |
| Descriptor lanes | 1 to 2, planned 2 | 2 | 2 | 2 | 2 | 2 |
| Port budgets (5.0, 6.8, 20 ns) and port register skew | met | met, 0.064 ns | met, 0.064 ns | met, 0.064 ns | met, 0.039 ns | met, 0.039 ns |
| Slew, capacitance, fanout | Liberty and SDC | met | met | met | met | met |
| Static IR drop, 5 mW a SRAM | 2% a rail | 0.44% | 0.44% | 0.44% | 0.49% | 0.49% |
| Power, workload at tt (estimate, SRAMs typical) | none | 125.7 mW | 125.8 mW | 125.8 mW | 143.6 mW | 143.7 mW |
| Outline: L, notch about 40%, 44% starting utilization | die area at most 8,218,543 um2 | 8,218,542 um2 | same | same | same | same |
| Pin sides and order | notch edges, south, west | 195 pins in table order | unchanged | unchanged | unchanged | unchanged |
| Placed cells (estimate 34,000) | estimate | 44,809 (30,277 synthesized) | 44,880 (30,704 synthesized) | 44,934 (30,948 synthesized) | 46,357 with 512 spare and tie cells (32,304 synthesized) | 46,357 (32,177 synthesized) |
| ECO disturbance | 150 added, 300 moved | mend: 71 added, 36 removed, 0 moved | ECO 1: 142 added, 0 moved; mend: 68 added, 0 moved | ECO 2: 56 added, 0 moved; mend: 66 added, 0 moved | mend: 0 added, 0 moved, 12 spares used | ECO 3: 0 added, 0 moved, 31 spares; mend: 0 added, 0 moved, 22 spares, 6 of them rebuilding ECO 3's rear-view flags, 8 released |
| SRAM placement, clock tree, grid | frozen | unchanged, 4 new sinks | unchanged, 4 new sinks | unchanged, 4 new sinks | unchanged, 4 new sinks; base layers, met5 and via4 unchanged (mask compare) | unchanged, 8 new sinks; base layers, met5 and via4 unchanged (mask compare) |
| Equivalence with the RTL | proved | proved (mended RTL) | proved (mended RTL) | proved (mended RTL) | proved (mended RTL) | proved (mended RTL) |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean |
| Metal density, the kit's density deck | at most 60% a layer | passed in sign-off's DRC check | passed in sign-off's DRC check | passed in sign-off's DRC check | passed in sign-off's DRC check | passed in sign-off's DRC check |
| Mutants (`runs/mutants_1.rst`) | 85% all, 70% control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.68% lines, 98.25% branches | 99.68%, 98.25% | 99.68%, 98.25% | 99.69%, 98.26% | 99.69%, 98.28% |

## 2. Status

Release 1.2 (commit f2ada75) is the last release, and it carries both faults
that the mend removes: a ring reset could pass a mixed control word to the clk
domain, and a clk reset could change the snapshot copies under a ring read
(design review R34 and R35). The mend is a patch on every revision's RTL
(`eco/rdc`, `eco/rdc_eco3`) and the last edit of each revision's routed
layout, so the layouts of release 1.2 rebuild bit for bit beneath it. All
five mended levels pass sign-off (`SIGNOFF PASS`, 30 checks each), but no
release carries the mend yet. A release run of commit 56a662f (`make signoff`
with the release bars, on a clean clone) is in parts: its first part rebuilt
the base and ECO 1 with their mends bit for bit and signed off `tda` and
`tda_eco1` (`runs/runs.csv`, `release_4_part1`); the other three levels, the
own checks and the hand-offs remain. These sign-offs ran with `--record`, which
renewed the figures that the mend moves in `runs/signoff.csv`, and without
the release bars. `signoff/pending` is empty.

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
  (`runs/rebuild_1.rst`), and on a new machine before the mend
  (`runs/rdc_1.rst`). The cells that the layout adds are listed by step in
  `runs/layout_cells_1.rst`.
- ECO 1 and ECO 2 as scripted edits of the routed database, each proved equal
  to its patched RTL (`runs/eco_1.rst`, `runs/eco_2.rst`). The speed grade,
  laid out from synthesis on the same floorplan (`runs/grade_1.rst` to
  `runs/grade_4.rst`), and its revision B with 32 spare clusters held to
  their plan by `make check-spares` (specification, section 16). ECO 3 as a
  metal-only edit of revision B on 31 spares (`runs/eco_3.rst`), with
  `make mask-compare` and the bench run `test=saturated` (review findings
  R28 to R33).
- The mend of the reset-domain crossings (`runs/rdc_1.rst`). The control
  request takes a third clk stage, the snapshot copies lose the clk reset,
  and the ring clears SNAPSHOT bit 0 from a synchronized copy of the clk
  side's armed flag and completes a snapshot from a third acknowledge stage.
  `make reset-crossing` forces what a two-state simulation cannot show (a
  late synchronizer with a mixed control word, `rst_n` at byte 2 of a
  counter read, `rst_n` with a snapshot pending): every case fails on the
  five revisions before the mend and passes on the five mended copies, and
  its test swaps the two. On the base, ECO 1 and ECO 2 the mend is a
  functional edit of 66 to 71 cells with 4 new flops and 0 cells moved, and
  each edit passes the chain trace, the frozen SRAM and grid check, scan
  shift, the four-state reset simulation and equivalence with its mended
  RTL. On revision B it is a metal-only edit on 12 spares and 3 ties, with no
  cell added or moved. On ECO 3 it is a metal-only edit too: it releases the
  spares of cluster 00 that ECO 3 had bound to the rear view's saturated
  flag and its copy, builds that logic again in cluster 23, and gives the
  freed flops beside the ring to the mend, with no cell added or moved and
  every net within the slew limit (`runs/rdc_2.rst`). The mended ECO 3's
  bench accepts, as the interface specification does, the last SATURATED
  copy in a read whose byte 2 comes within four ring_clk cycles of `rst_n`
  falling (`eco/rdc_eco3/20-bench.patch`).
- The interface specification states what a careful reader had to guess:
  the pix_sol that starts counting, errors past a missing pix_sol, the free
  codes around an irregular line, when N meets MIN_COUNT, the crossing of
  CONTROL and MIN_COUNT writes, the 514 cycles of a clear, the unnamed
  register bits, events while a view is off, and a status read when `rst_n`
  falls.
- Hand-off views (`make handoff`, not committed), built from the mended
  layouts. For the base each corner's timing model agreed with the routed
  block within 5.2 ps, and the port slack of the delivered views alone was
  within 4.3 ps of sign-off's; for `tda_eco2`, within 5.3 and 4.5 ps; for
  `tda_100`, within 5.3 and 4.8 ps; for `tda_100_eco3`, within 5.3 and
  5.2 ps (integration notes, sections 8.2, 8.4 and 10; `runs/rdc_1.rst`,
  `runs/rdc_2.rst`).
- The first cycle after a view's bank clear ends (review R27): `make
  clear-end` shows that no event is taken there in the base, `tda_eco2` and
  `tda_100`, and fails on a queue that takes it. `test=late_segmenter`
  covers a late segmenter at a `clk` reset or a bank clear.

Open and limits:
- The mend's edit of ECO 3 used the last spare flops within 150 um of the
  ring and status registers and their two `buf_8`; a further metal-only
  change there would find none (specification, section 18.2). The edit's
  own slew check read its nets up to 0.50 ns, where sign-off read at most
  0.395 ns on any pin.
- The SRAMs have only a typical view in the kit. Their paths are timed on it at
  every corner with a 10% derate, so every SRAM slack is an estimate, and the
  SRAMs' power is the specification's 5 mW each plus what their view states.
- Density at block level is only the kit's density deck, in sign-off's DRC
  check since commit 320a1b9. It bounds each layer's metal over the whole
  block and has no minimum and no windows, which are for the chip's check
  (integration notes, section 7, and `runs/density_1.rst`).
- Mutant 12 (the descriptor clock gate's test enable held on) survives in
  every revision, because it changes only power and no port can tell it
  apart. Mutant 100, in the divider's digit selection, is equivalent by
  reasoning (specification, verification section), but sign-off proves it
  only in runs that get enough CPU time (`runs/mutants_1.rst`); in release
  run 3 it survived at four levels, and at `tda_100_eco3` sign-off set it
  aside by a rule of its own, without proof (`runs/recheck_2.rst`). In this
  work's sign-offs it did not survive at the mended base, `tda_eco1` and
  `tda_eco2` (20 of 20 in control) and survived at the mended `tda_100` and
  `tda_100_eco3` (19 of 20).
- The mend's edit of the base found and fixed four faults of the ECO
  script's path for new flops, which no earlier ECO had run
  (`runs/rdc_1.rst`). Its clk stage still joins chain 2 because the chains
  must stay within one flop of each other.
- A snapshot that the clk domain takes shortly before `rst_n` falls can
  complete at the ring and have bit 0 cleared one or two ring_clk cycles
  later, and it is not taken again, so the controller writes SNAPSHOT again
  (interface specification, section 5.2). The reset-crossing bench models
  the reply's setup window with a 0.5 ns estimate, exercises one clock
  phase, and leaves the acknowledge synchronizers' late resolution out.
- ECO 3's front flags sit in a cluster 230 um from `tda_status`, because the
  status clusters hold one `buf_8` each (specification, section 17.3).
- The ECO bench's new run brings the bench to 12 runs, sign-off's limit, and
  the twelve took 45 s in Verilator in release run 3, over the 40 s that the
  bench's settings give per run set. Not covered by it: a descriptor counted
  at the snapshot's own edge, both flags set in one snapshot, and a small
  close with N between 1 and MIN_COUNT - 1.
- The saturation run is not one of the sign-off's bench runs (33 s in
  Verilator, 4 s in the simulator), so the coverage figures do not include it.
- CI (`.ci/run`, `make ci`) passed in 442 s on a clean clone of commit
  e57937a with an empty `HOME`, with the mended copies' benches and `make
  reset-crossing` in it. CI's bench runs in the simulator, where the
  mended ECO 3's SATURATED read at `rst_n` gave 0; only sign-off's Verilator
  runs showed the last copy that the bench had not allowed
  (`runs/rdc_2.rst`, section 5).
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
