=====================================================
Density run 1: the kit's density deck at every level
=====================================================

Until commit 320a1b9 the sign-off configurations ran only the kit's main
KLayout deck, and the integration notes said that density rules were not run
at block level. Commit 320a1b9 sets ``density = true`` under ``[decks]`` in
``signoff/tda.toml``, ``signoff/tda_eco1.toml``, ``signoff/tda_eco2.toml``
and ``signoff/tda_100.toml``, so that the sign-off's DRC check also runs the
kit's density deck on the filled GDS. This record gives the first runs with
it.

1. Runs
=======

Each level's DRC check was run alone, on the layouts of recheck run 1 (final
DEFs ee4daa43cc1e406f, 4a11176683e2d699, 0084eefdda476568 and
df72ad3d60775788), with the configuration of commit 320a1b9 before it was
committed, and the four runs went side by side:
``signoff run signoff/LEVEL.toml --only drc -j 4 --out build/signoff_try/drc_LEVEL``
(sign-off command version 1.6d). Each ended ``SIGNOFF PARTIAL``, as an
``--only`` run does, with the DRC check passed: the GDS held to the
database (no missing shape, no differing cell), 236 rules of the main deck
with no marker, and the density deck with no marker.

=============== ============ ============== ======================
Level           DRC check    Density deck   Check's time
=============== ============ ============== ======================
``tda``         pass         no marker      3,568 s
``tda_eco1``    pass         no marker      3,557 s
``tda_eco2``    pass         no marker      3,534 s
``tda_100``     pass         no marker      3,407 s
=============== ============ ============== ======================

The density deck took 250 to 289 s of each check; the main deck took the
rest, as before.

2. Figures
==========

The deck logs each layer's clear-area density, the share of the block's
boundary that the layer's drawn and fill shapes leave free, and requires at
least 0.4 of it, so each layer's metal may cover at most 60% of the block.
Its logs (``drc/density.log`` of each run) give these shares of metal, drawn
and fill together (one minus the logged figure):

=============== ======= ======= ======= ======= ======= =======
Level           li1     met1    met2    met3    met4    met5
=============== ======= ======= ======= ======= ======= =======
``tda``         11.3%   17.2%   26.8%   22.7%   25.4%   32.3%
``tda_eco1``    11.3%   17.2%   26.8%   22.7%   25.4%   32.3%
``tda_eco2``    11.3%   17.2%   26.8%   22.7%   25.4%   32.3%
``tda_100``     11.4%   17.1%   26.9%   22.9%   25.5%   32.3%
=============== ======= ======= ======= ======= ======= =======

Every layer is well under the 60% bound. met5 holds the grid's straps and
fill alone, the same in every level.

3. What this does not cover
===========================

The sign-off notes that the kit's density deck bounds each metal from above,
over the whole die, and has no minimum and no windows. A minimum density or a
density in windows, where the chip's rules ask for one, was not run at block
level. The notch, which the chip fills, counts in the block's boundary as
empty area here.

The next whole sign-off of each level runs the deck as part of its DRC check;
none has yet (the last whole runs, recheck run 1, did not have it).
