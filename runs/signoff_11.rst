Release 1.1
===========

This run is one ``make signoff`` on a fresh clone of commit ``7d27f8c`` beside the project checkout, with
an empty ``build/``, at the flow's pinned thread counts. It ran on a new machine of the same kind from
02:29 to 06:56 UTC, 4 h 27 min to the end of the project checks, and ended with exit status 0. The
extra-rule DRC (run drc_extra_2) started on its GDS as soon as the fill stage had streamed it, and ran
beside the sign-off and project checks. ``signoff run signoff/cmc.toml --release``, ``make handoff``
and ``make fill-bound`` then ran on the same build. Commit ``7d27f8c`` is tagged ``v1.1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan
     - 2.7
   * - global placement, resizing, detailed placement
     - 12.7
   * - clock tree
     - 4.4
   * - global route
     - 11.9
   * - detailed route, antenna repair, fill cells
     - 48.1
   * - final report and GDS
     - 7.4
   * - ECO round ``eco`` with its extraction and final stage
     - 41.4
   * - ECO round ``eco2`` with its extraction and final stage
     - 63.4
   * - metal fill with its extraction and final stage
     - 14.0
   * - sign-off with density, and the project's checks
     - 60.8

The run took 1 h 45 min longer than signoff_10, mostly in detailed routing (48 against 29 minutes), the
second ECO round (63 against 41) and sign-off, whose density deck alone took 29 minutes. The extra-rule
DRC used seven more cores from the fill stage on. We did not trace the rest of the difference.

Up to the metal fill the build repeated signoff_10. Both ECO rounds made the same edits (the last one
bypassed ``delaybuf_65_clk`` and sized the same 11 drivers), and every figure of sign-off's report
matched. The fill stage found the same 830 critical nets and wrote 972,123 shapes, the same count on
every layer as the final fill of run fill_1. ``make routed-image`` and ``make fill-image`` on this build wrote pictures
identical to runs/routed.png and runs/fill.png, byte for byte.

Sign-off
--------

::

    PASS  lvs          10 of 10 items passed, 1886 s
    OPEN  drc          3 of 5 items passed, 2735 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1383.36, 922.24) in cmc [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN cmc (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

Every check passed except drc, whose two failing rules are the global Activ and TopMetal2 densities of
signoff/pending. The density deck read::

    Activ      Density % = 30.16%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.11%  [Min = 15.00%]
    Metal1     Density % = 46.38%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.81%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.43%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.17%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 39.20%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 35.54%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

LVS passed with the fill in the GDS, and the record check held the figures to runs/signoff.csv as
committed at ``7d27f8c`` (signoff_10's). The main figures::

    setup/func/slow_1p08V_125C 0.2819 ns, u_enc_score.score_first_top$_DFF_P_/Q to u_enc_trellis.metric_next[2][9]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C 0.027365 ns
    capacitance/func/slow_1p08V_125C worst u_classmap.gen_pair[1].capture_data[33]$_DFF_P_/Q 270.9 fF (at most 300)
    slew/func/slow_1p08V_125C worst u_classmap.gen_sram[2].u_sram.u_macro/A_ADDR[5] 0.3859 ns (at most 0.5952)
    total 81.83 mW on the run test=workload, mode func, corner typ_1p20V_25C

The release run on the same build took 57 minutes beside the extra-rule DRC and ``make handoff``::

    FAIL  drc          3 of 5 items passed, 3377 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1383.36, 922.24) in cmc [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cmc (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the two pending density rules fail it. Every other check passed.

runs/signoff.csv was not renewed. A run of its own with ``--record`` takes as long as the release run,
and it would not have ended within the session's time for runs. Every one of the 17 figures of the file
equals the figure of signoff_11's report at the precision that the file keeps, so the file as committed
is already this run's record, but it was not written by ``--record``.

Activ
-----

The Activ shortfall is 4.8 points of the die. We measured what the layout leaves for it on the placed
database of this run: the rows cover 3,822,001 um2 and the SRAMs 1,200,819 um2 of the 5,103,160 um2
die, so only 80,340 um2 (1.6%) lies outside every cell, where Activ fill in the top cell may go. The
rows hold 2.40 mm2 of fill cells (2,359,010 um2 of ``sg13g2_fill_2`` and 38,226 um2 of
``sg13g2_fill_1``), whose layouts are 29% Activ. ``sg13g2_decap_4`` and ``sg13g2_decap_8`` are 49% and 44%
Activ, so decap cells in place of the fill cells would add about 7 to 9 points. The flow leaves them out
because they broke M1.b when placed after detailed routing, so the fix belongs before detailed routing
and needs a new build. Until then the rule stays in signoff/pending.

Project checks
--------------

::

    PASS clk skew at slow 0.514 ns (at most 0.6), 11143 registers from 3.198 to 3.713 ns
    PASS clk skew at fast 0.228 ns (at most 0.45), 11143 registers from 1.413 to 1.641 ns
    PASS hold buffers 1.00% of standard-cell area (under 8%): 839 cells, 13693 of 1369221 um2
    PASS current density: 1032546 segments in 2 files, worst ratio 0.267
    PASS 16 chains of 50 to 743 flops

The four-state, floorplan and pass-through checks passed too, and each failing demonstration failed.

Views
-----

``make handoff`` took 12 min 24 s beside the release run. The view check passed at both corners::

    PASS fast max view latest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (pt_out[120] fall)
    PASS fast min view earliest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (pt_out[58] fall)
    PASS slow max view latest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (scan_out[14] rise)
    PASS slow min view earliest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (pt_out[75] fall)
    PASS views: 0 of 53 items failed, 8616 timing values compared

Setup and hold at every input read 0.00 ps optimistic in both views at both corners. On the broken
copies the check failed as it should::

    FAIL fast min view earliest clock-to-output: 452 values against the block with derates, optimistic by at most 420.00 ps (bin_in_tready rise), pessimistic by at most 0.01 ps (pt_out[58] fall)
    FAIL views: 7 of 53 items failed, 8616 timing values compared

Fill bound
----------

``make fill-bound`` tied every fill shape of this run's final database to ``VSS`` and let sign-off
extract and time the copy (build/signoff/cmc.fill_bound)::

    setup/func/slow_1p08V_125C 0.19678 ns (at least 0), u_ct_in.current_bank$_DFFE_PN0P_/Q to u_ct_in.lane_bin[5]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.024129 ns (at least 0), gen_lane[0].u_lane.state[0]$_DFFE_PP_/Q to gen_lane[3].u_lane.gen_bank[0].level_entry[0][130]$_DFF_P_/SCD
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_passthru.north_stage[37]$_DFF_P_/Q 274.9 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[2].u_sram.u_macro/A_ADDR[5] 0.4006 ns (at most 0.5952)
    total 82.93 mW on the run test=workload, mode func, corner typ_1p20V_25C

.. list-table::
   :header-rows: 1

   * - Figure
     - Before fill (signoff_10)
     - Fill as sign-off extracts it (signoff_11)
     - Fill tied to ``VSS`` (signoff_11)
   * - setup at slow (ns)
     - +0.282
     - +0.282
     - +0.197
   * - hold at fast (ns)
     - +0.027
     - +0.027
     - +0.024
   * - worst capacitance at slow
     - 270.9 fF
     - 270.9 fF
     - 274.9 fF
   * - worst slew at slow
     - 0.386 ns
     - 0.386 ns
     - 0.401 ns
   * - wire capacitance at slow
     - 721.6 pF
     - 721.6 pF
     - 787.0 pF
   * - power (typical)
     - 81.83 mW
     - 81.83 mW
     - 82.93 mW

These are the figures of the final fill in run fill_1, to the last digit shown.

Not checked
-----------

- The extra DRC rules of tiles 0 and 4 (run drc_extra_2).
- The Activ and TopMetal2 densities fail, in signoff/pending.
- runs/signoff.csv was not renewed by ``--record``, as above.
