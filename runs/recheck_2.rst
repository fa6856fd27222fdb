====================================================
Recheck run 2: whole sign-offs with the density deck
====================================================

Commit 320a1b9 added the kit's density deck to each level's sign-off
configuration (``runs/density_1.rst``), and commit e631b49 added the
clear-end check (``make clear-end``) to CI and to ``make signoff``. This
record gives the whole sign-off runs made with the density deck, on the
layouts of recheck run 1, and a clean-clone CI run. The build machine had 15
cores and 47 GB, sign-off command version 1.6d. Nothing in the RTL, the
constraints, the flow settings or the ECO and grade patches changed, so no
layout was made again.

1. Sign-off
===========

Each level ran alone, with ``signoff run signoff/LEVEL.toml -j 8`` from the
checkout at the commit given (``tda_eco2`` from its patched copy made at the
content of commit 87ec525 before it was committed), on the final DEF given.

=============== ========= ==================== ================================
Level           Commit    Final DEF            Verdict, run time
=============== ========= ==================== ================================
``tda``         010913d   ee4daa43cc1e406f     SIGNOFF PASS, 30 checks, 4,054 s
``tda_100``     7809932   df72ad3d60775788     SIGNOFF PASS, 30 checks, 3,149 s
``tda_eco2``    87ec525   0084eefdda476568     SIGNOFF PASS, 31 checks, 3,505 s
=============== ========= ==================== ================================

=============================== ================ ================ ================
Figure (``report.json``)        tda              tda_eco2         tda_100
=============================== ================ ================ ================
Setup slack, func, ss (ns)      1.984            0.705            0.274
Setup slack, shift, ss (ns)     8.537            8.537            5.955
Hold slack, worst (ns)          0.098            0.098            0.089
Port register skew, clk (ns)    0.064            0.064            0.111
Static drop                     0.436%           0.436%           0.496%
Power, workload (mW)            125.88           125.91           144.88
Mutants, all                    29 of 30         29 of 30         29 of 30
Mutants, control                19 of 20         19 of 20         20 of 20
Lines, branches covered         99.68%, 98.23%   99.68%, 98.23%   99.68%, 98.24%
DRC check (main and density)    3 of 3, 4,037 s  3 of 3, 3,501 s  3 of 3, 3,144 s
=============================== ================ ================ ================

Every figure equals recheck run 1's. At ``tda`` and ``tda_eco2`` the survivors were 12 (the
descriptor clock gate's test enable) and 100 (the divider's
``estimate >= limit_one`` stuck at 0), as there. At ``tda_100`` mutant 12
survived, and the mutant table of the run (``mutants/mutants.csv``) gives
mutant 100, the same divider condition, as "set aside": sign-off's note
reads "control: set aside by rule, without proof, and redrawn: 100. Each
changes only a RAM's idle pins, unused reads or order of words, or scan
mode". A condition of the divider's digit selection is none of those, so the
grade's 20 of 20 in control logic rests on a mutant that sign-off's rule set
aside rather than one it proved or the bench caught; the project's argument
that mutant 100 is equivalent (specification, verification section) holds
for the grade's divider, which is the base's file (no revision's patch
changes it). Why the
rule took it at the grade and not at the base or at ``tda_eco2``, whose
sources lie in a patched copy under the build folder as the grade's do, was
not found. The tables of earlier runs at the
grade were not kept, so whether release run 2's 20 of 20 there came the same
way is not known.

The DRC check, now with the density deck, was the longest check at both
levels and ended last.

Excerpt of the sign-off's output at ``tda``::

    PASS  drc          3 of 3 items passed, 4037 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    PASS  mutants      2 of 2 items passed, 2398 s
            note: survivor 12 (all): rtl/tda_clock_gate.sv:12: u_descriptor_gate.scan_en stuck at 1 at pin SCE of u_descriptor_gate.u_cell
            note: survivor 100 (control): rtl/tda_divider.sv:119: 'estimate >= limit_one' stuck at 0 as the condition of 'digit_one = 1'b1;', in the logic of u_descriptor.u_divider.digit_two
    SIGNOFF PASS tda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's RTL check passed at every level with a note that it is not a
full proof: 412 (``tda``), 424 (``tda_eco2``) and 423 (``tda_100``) of
22,300 compare points,
all in the lanes' contrast products (``s4_contrast_high``), rest on 20,000
random cycles. Its equivalence check proves the routed netlist equal to the
synthesized one. The project's own equivalence run, new target ``make
equivalence-final``, proved the routed netlist of each level equal to its
RTL (``EQUIVALENT (exit 0)``, scan enable held at 0, registers unpaired,
about four minutes each; the SRAMs compared at their pins), so the routed
netlists of the base and the grade are proved equal to the RTL in full.
``tda_eco2``'s routed netlist was proved equal to its patched RTL by
``make eco-equivalence`` when its edit was made (``runs/eco_2.rst``); that
run was not repeated here.
``make signoff`` and the grade's checks now run that target; the ECO
revisions already had it (``make eco-equivalence``).

2. CI
=====

``bash .ci/run`` on a clean clone of commit 7809932, with an empty ``HOME``
and nothing else running, passed in 785 s (13 min 5 s), within the aim of
20 minutes, with the clear-end check and its own test in the layout side.
