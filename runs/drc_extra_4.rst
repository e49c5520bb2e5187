Extra DRC rules run to the end on the decap GDS
===============================================

Sign-off's drc with the kit's extra rules and density (signoff/cmc_extra.toml, ``--only drc -j 4 --out
build/signoff/extra5``) ran on the GDS of run decap_1 (MD5 ``baee03c0b37c7ebd0aa51bdb6cd373dd``, written
from commit ``7400445``), with the configuration of commit ``27e2fb5``, the same as main's. It started
at 14:39 UTC, the first run of the session. Beside it ran only the flow stages of release 1.2's build:
its final report and both ECO rounds at 6 to 8 threads, with sign-off's extraction for each round
(``--only parasitics``). No other DRC or LVS ran beside it. Memory in use peaked at 30.6 GB of 47 GB,
and no process was killed.

It ended at 16:58 with exit status 0, after 2 h 18 min 42 s (425 CPU minutes)::

    OPEN  drc          3 of 4 items passed, 8313 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL cmc_extra (not signed off): 0 passed; open: drc; ...

The deck item reads "ran 862 KLayout rules, density", against 590 rules in the main run of decap_1,
so 272 extra rules ran. No rule of the main or extra decks has a marker. The one failing item is the
global TopMetal2 density of signoff/pending's 'tool:' row, which the density deck gives on every run.
The GDS and database agreed (0 shapes missing, 0 cells differing).

Each part of the deck ran in a single-threaded KLayout process. Their reports' times, from the start of
the decks at 14:49:

==========================  =======  ===================
Part                        Ended    Note
==========================  =======  ===================
extra tile 1                15:13
density                     15:30    41 min
extra tile 4 (latch-up)     15:40    51 min
extra tile 2                15:54
wells                       16:03
extra tile 5                16:06
extra tile 3                16:11
front-end rules             16:26
back-end rules              16:34
extra tile 0                16:57    2 h 08 min, 5.9 GB
==========================  =======  ===================

What this decided: the extra rules end in about 2 h 20 min at four jobs when no other DRC or LVS runs
beside them, and tile 0, the longest, needs about 2 h 10 min on its own. The decap GDS has no marker of
the extra rules. Release 1.2's GDS (run signoff_12) has the same layout: KLayout's ``strmcmp`` finds no
difference between the two files, whose bytes differ only in the dates of their header records.
