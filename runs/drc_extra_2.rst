Extra DRC rules on the release 1.1 GDS
======================================

Sign-off's drc with the kit's extra rules and density (signoff/cmc_extra.toml) ran on the GDS of run
signoff_11, which is the final GDS of its fill variant (MD5 ``d432e7f91eb0d7108e3f0cc5d7e97fd4``)::

    signoff run signoff/cmc_extra.toml --only drc -j 7 --out build/signoff/extra

It started at 05:55 UTC, as soon as the fill stage had streamed the GDS, beside the sign-off and
project checks of signoff_11, and later beside the release run, ``make handoff`` and ``make
fill-bound``. Sign-off ran five KLayout jobs at once, and each tile of the extra rules is one
single-threaded job. The main rules, density and four of the six extra tiles ended without a new
marker.

==================================  ===============================  ============  ================
Part                                Result                           Started       Time
==================================  ===============================  ============  ================
density                             AFil.g, TM2.c (signoff/pending)  06:05         28 min
extra tile 1                        no marker                        06:05         31 min
extra tile 2                        no marker                        06:05         37 min
front end (main rules)              no marker                        06:36         19 min
back end (main rules)               no marker                        06:41         16 min
wells (main rules)                  no marker                        06:55         23 min
extra tile 3                        no marker                        06:58         37 min
extra tile 5                        no marker                        07:18         20 min
extra tile 0                        not ended                        06:05         still running at 2 h 13 min
extra tile 4                        not ended                        06:05         still running at 2 h 13 min
==================================  ===============================  ============  ================

Tile 5 holds the fill rules of the metal layers (MFil.a1, MFil.b, MFil.d and their TopMetal1 twins), so
every fill shape passed them. Tile 0 holds the front-end extra rules (wells, Activ and its fill,
thick oxide, gate poly and its fill, implants, salicide block, contacts, the bipolar devices), and
tile 4 the latch-up rules LU.c and LU.c1.

Tiles 0 and 4 were still running at 08:18, when this record was written, 2 h 23 min after the run's start.
They are the same two tiles that the first try left running after 1 h 38 min (run drc_extra_1). The
session's time for runs ends before they can be expected to end, so the item stays open: the
front-end extra rules and the latch-up rules LU.c and LU.c1 are unchecked on every GDS of the block.
The deck was neither split nor copied.
