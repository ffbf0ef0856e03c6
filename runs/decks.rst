Extra DRC rules, density and the strict antenna deck
====================================================

The regular sign-off run leaves out the kit's extra DRC rules, as it may
over 10,000 cells, and runs no density rules. IHP allows no waiver, so we
ran both once on the closing layout (review finding R4-2), with
``signoff/muskie_sync_decks.toml`` (``make decks``, its own ``--out``), and
the strict antenna deck of the kit's closing notes.

Density without fill
--------------------

A first run on the layout of 19dcda8, which had no fill, failed the
density rules on every metal:

================ ========= ==========================================
layer            density   markers
================ ========= ==========================================
Activ            34.5%     AFil.g (global minimum 35%)
Metal1           27.1%     M1.j, M1Fil.h in 4 windows of 800 um
Metal2 to Metal5 9.6 to    Mn.j, MnFil.h in 21 to 24 windows each
                 15.7%
TopMetal1        5.7%      TM1.c (global minimum 25%)
TopMetal2        0%        TM2.c (global minimum 25%)
================ ========= ==========================================

The block carried no fill, so ``flow/fill.py`` now adds floating fill in
the top cell after the GDS merge, on the kit's fill datatype of Activ,
Metal1 to Metal5 and TopMetal1 (integration notes, Fill). It keeps 0.6 um
from every drawn shape of the same metal, 3 um on TopMetal1, and stays off
every cell outline for Activ, so that no device layer lies over a cell.

Fill rules
----------

The run ``decks-r1`` read the GDS of r1 (RTL of 0d4d1e4 with the first
fill), in 101 minutes at 4 threads. Density passed on every layer but
TopMetal2, and the extra rules found 1,639 markers, all on the fill:

============== ======= ===================================================
rule           markers cause
============== ======= ===================================================
M2Fil.a1 to    1,168   fill width under 1 um, measured corner to corner
M5Fil.a1               across a step of a piece
M2Fil.b to     466     fill space under 0.42 um in a notch of a piece
M5Fil.b
AFil.a1,       2, 3    the same on the Activ fill
AFil.b
============== ======= ===================================================

Opening the free area by a 1 um square keeps every straight width at
1 um, but a piece that steps around a keep-out has corners closer than
that, and the kit measures the width and the space corner to corner. The
fill script now checks its own pieces with the same two measures, cuts out
each place that fails, opens the pieces again, and drops the pieces that
still fail after four rounds. Metal2 fill went from 25.4% to 25.3% of the
die. No marker of the extra rules fell on anything but the fill.

The first clean build with that cleanup (3508a53) failed the main rules
with 596 fill vertices off the 5 nm drawing grid (``metal2_filler_Offgrid``
and the same on Activ and Metal3 to Metal5). The cuts had been taken from
the fault markers themselves, which run diagonally. They are now boxes on
the drawing grid around each fault, and the script checks its pieces
against that grid and stops on any vertex off it (ddfe392).

Closing layout
--------------

The run ``decks-rel`` read the GDS of the release build (``make decks``
on the clean checkout of the release).

It ran for 109 minutes at 6 threads beside the release sign-off. The
extra rules found no marker, and the density rules only TM2.c::

  OPEN  drc          3 of 4 items passed, 6519 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  SIGNOFF PARTIAL muskie_sync-decks (not signed off): 0 passed; open: drc

================ ========= ========= =========
layer            density   minimum   maximum
================ ========= ========= =========
Activ            36.2%     35%       55%
GatPoly          23.4%     15%
Metal1           41.7%     35%       60%
Metal2           38.8%     35%       60%
Metal3           41.1%     35%       60%
Metal4           46.3%     35%       60%
Metal5           50.5%     35%       60%
TopMetal1        39.3%     25%       70%
TopMetal2        0%        25%       70%
================ ========= ========= =========

Every window rule passed. The one density marker left is TM2.c, the global
TopMetal2 density. The specification keeps TopMetal2 for the chip, and the
GDS merge refuses any shape on it, so the block cannot meet this rule
alone. It stands in ``signoff/pending`` for the run of the extra and
density rules only (``muskie_sync-decks:drc:rule/TM2.c``), and the
integration notes ask the chip to bring TopMetal2 to its limit over the
block.

The main rules of the regular sign-off run passed on the same GDS, and LVS
stayed clean with the fill in place (run ``release``).

Strict antenna deck
-------------------

The kit's closing notes give a stricter copy of the antenna deck, which
takes away the credit of every diode, so that a net that only a higher
metal joins to its driver is judged on its own. It is meant for long nets
into the RAM pins and into a block's ports, which the kit's deck passes
because it counts the driver's diffusion. ``make antenna-strict`` writes
that copy into the build folder with ``sed`` and runs it on the GDS.

============================== ============== =========================
layout                         time           result
============================== ============== =========================
19dcda8, no fill               33 min         no marker in 31 rules
r1, first fill                 45 min         no marker in 31 rules
release (ddfe392)              36 min         no marker in 31 rules
============================== ============== =========================

``make antenna-strict-bad`` runs it on an inverter whose input carries a
bare Metal1 plate of 200 um2, and the check fails there with 14 markers
(Ant.b on Metal1 up to TopMetal2), as it must.
