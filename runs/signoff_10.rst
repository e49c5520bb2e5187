Release 1.0
===========

This run is one ``make signoff`` on a fresh clone of commit ``2f189f0`` beside the project checkout, with an
empty ``build/``, at the flow's pinned thread counts. It took 2 h 42 min to the end of the project checks,
with other runs on the machine for part of that time, and ended with exit status 0. ``signoff run signoff/cmc.toml --release`` then ran on the same build, and
``make handoff`` wrote the views from it and checked them. Commit ``2f189f0`` is tagged ``v1.0``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan
     - 2.5
   * - global placement, resizing, detailed placement
     - 9.5
   * - clock tree
     - 3.7
   * - global route
     - 8.0
   * - detailed route, antenna repair, fill
     - 28.6
   * - final report and GDS
     - 6.2
   * - ECO round ``eco`` with its extraction and final stage
     - 28.6
   * - ECO round ``eco2`` with its extraction and final stage
     - 40.7
   * - sign-off and the project's checks
     - 34.0

The build repeated signoff_9 exactly. Both ECO rounds made the same edits (the last one bypassed
``delaybuf_65_clk`` and sized the same 11 drivers), every figure of sign-off's report matched, and the routed DEF of the last round is the same file.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with runs/signoff.csv as committed at ``2f189f0`` (signoff_7's),
within sign-off's 2%. A run of its own with ``--record`` on the same build then renewed the file.

The release run on the same build::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was pending and nothing failed. The kit's extra DRC rules and the density rules stay unchecked,
as sign-off leaves them at a release of this size.

Project checks
--------------

::

    PASS clk skew at slow 0.514 ns (at most 0.6), 11143 registers from 3.198 to 3.713 ns
    PASS clk skew at fast 0.228 ns (at most 0.45), 11143 registers from 1.413 to 1.641 ns
    PASS hold buffers 1.00% of standard-cell area (under 8%): 839 cells, 13693 of 1369221 um2
    PASS current density: 1032546 segments in 2 files, worst ratio 0.267
    PASS 16 chains of 50 to 743 flops

The four-state, floorplan and pass-through checks passed too, and each failing demonstration failed.

Views and supply feed
---------------------

``make handoff`` wrote the views in 5 minutes, and scripts/check_views.py passed 148 items at
a tolerance of 5 ps, with 29 inputs that reach no cell left without an antenna gate area. Its run on
broken copies failed as it should::

    PASS views: 0 failed
    FAIL views: 2 failed

The end-fed runs of runs/feed_1.rst were repeated on this database. Fed only at the north end, ``VDD``
dropped 1.966%, and the grid currents reached 0.461 of their limit, so the widest TopMetal2 pitch of
1,837 um still leaves 1.03% of the 3% to the chip::

    drop/VDD 1.9656 % (at most 3), 23.6 mV at clkbuf_leaf_189_clk_regs (862.8, 22.172)
    PASS current density: 1032546 segments in 2 files, worst ratio 0.461

Against signoff_7
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_7
     - signoff_10
   * - setup at slow (ns)
     - +0.156
     - +0.282
   * - hold at fast (ns)
     - +0.048
     - +0.027
   * - worst capacitance at slow (limit 300 fF)
     - 297.7 fF (99.2%)
     - 270.9 fF (90.3%)
   * - worst slew at slow (limit 0.595 ns)
     - 0.439 ns (73.8%)
     - 0.386 ns (64.8%)
   * - drivers within 10% of a limit entering the first ECO round
     - 30
     - 3
   * - clk at the registers, slow (ns)
     - 3.311 to 3.873, skew 0.561
     - 3.198 to 3.713, skew 0.514
   * - clk at the registers, fast (ns)
     - 1.468 to 1.747, skew 0.279
     - 1.413 to 1.641, skew 0.228
   * - hold buffers (share of standard-cell area)
     - 0.95%
     - 1.00%
   * - clock network power (mW)
     - 37.81
     - 37.65
   * - power over the workload (mW)
     - 82.06
     - 81.83

Setup gained 126 ps since the Metal5 parasitics and the repair margins of runs/margin_1.rst, and hold at
fast lost 21 ps over the same change, which was not traced further. The tree kept its plan (runs/cts_5.rst), and the
skew fell by the bypass of one delay buffer in the last ECO round (runs/signoff_9.rst).
