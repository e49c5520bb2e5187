Sign-off with the repair margins, capacitance miss
==================================================

This run is one ``make signoff`` on a fresh clone of commit ``688d283`` beside the project checkout, with an
empty ``build/``, at the flow's pinned thread counts. It is the first run with the Metal5 parasitics from
the extraction and the repair margins of runs/margin_1.rst, and it took 2 h 17 min to the end of sign-off.
Sign-off failed on one pin, and the project's final-database check failed on the clock skew by 1 ps. The
project checks that followed were otherwise as in signoff_7.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  electrical   17 of 19 items passed, 293 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place26119/X 300.9 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place26119/X 300.9 fF (at most 300)
    PASS  slack        42 of 42 items passed, 297 s
    PASS  lvs          10 of 10 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1254 s
    SIGNOFF FAIL cmc (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Setup was +0.280 ns at slow (+0.156 in signoff_7) and hold +0.027 ns at fast (+0.048). The first ECO round
began from 3 drivers within 10% of a limit and one flop over, against 30 drivers, 28 pins over the slew
limit and 5 over the capacitance limit in signoff_7, so the margins of the placement and the global route
did their part.

``place26119`` drives a net of 1,257 um round an SRAM. The extraction before the second round read it at
89.9% of its limit, just inside the 10% sizing margin, so the round left it. The round then sized 11
other drivers and routed their nets again, and the next extraction read 300.9 fF on the same route, 11.6%
more. Of 390 pins compared between the two extractions, only three moved by more than 5%, all by the
coupling of rerouted neighbours. The last round now sizes every driver within 15% of a limit, since no
later round repairs what its own reroute couples onto.

Project checks
--------------

::

    FAIL clk skew at slow 0.601 ns (at most 0.6), 11143 registers from 3.198 to 3.799 ns
    PASS clk skew at fast 0.270 ns (at most 0.45), 11143 registers from 1.413 to 1.683 ns
    PASS utilization 50.74% (at most 60%)
    PASS hold buffers 1.00% of standard-cell area (under 8%): 839 cells, 13693 of 1369262 um2

The latest 96 registers of the tree hang on three clock gates of the input corner turn (bank 0 row 5 and
the rows 21 of both banks), at 3.776 to 3.799 ns against 3.703 ns for the next group. Their gates are fed
through ``delaybuf_65_clk``, one delay buffer more than their neighbours (``clkbuf_leaf_44_clk`` feeds
bank 1 row 1 directly). The last ECO round now takes that buffer out and hangs the three gates on its
input net. The paths from those registers keep at least 0.138 ns of hold at fast before the change, and
the buffer takes about 0.05 ns there, and the paths into them have over 6 ns of setup.

Both changes touch only the last ECO round, so the next run (signoff_9) goes on from this clone's first
round, whose inputs did not change.
