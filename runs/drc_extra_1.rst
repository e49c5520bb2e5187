Extra DRC rules, first try on the filled GDS
============================================

Sign-off's drc with the kit's extra rules and density on (signoff/cmc_extra.toml, ``--only drc -j 9``)
ran on the GDS of the first fill of run fill_1, in the working build. That fill is the final one
plus the 17,878 shapes that the final fill takes out along the critical nets, so it holds every
shape of the final fill except the new fill edges there. The run started at 00:24 UTC beside the
fill-bound run and the other fill runs. Sign-off runs at most five KLayout jobs at once, and each
tile of the extra rules is one single-threaded job.

========================  ===========================  ==============
Part                      Result                       Ended after
========================  ===========================  ==============
main rules, front end     no marker                    time not read
main rules, back end      no marker                    time not read
wells                     no marker                    time not read
density                   AFil.g and TM2.c only        time not read
extra rules, tile 1       no marker                    29 min
extra rules, tile 2       no marker                    27 min
extra rules, tile 5       no marker                    39 min
extra rules, tile 3       no marker                    48 min
extra rules, tile 0       not ended                    still running at 1 h 38 min
extra rules, tile 4       not ended                    still running at 1 h 38 min
========================  ===========================  ==============

Tile 5 holds the filler rules (MFil.a1, MFil.b, MFil.d and their TopMetal1 twins), and it passed on
every fill shape. The machine was shut down at about 1 h 40 min with tiles 0 and 4 still running, and
the run's folder went with it, so the table is what the run printed while it ran, and no report of it
is left. The trial on signoff_6's GDS had also left two of the six tiles unfinished, after 3 h 8 min.

We therefore start the extra rules on the release build's GDS as soon as its fill stage has streamed
it, at seven jobs beside the release build's own sign-off, and let them run to the end (run
drc_extra_2).
