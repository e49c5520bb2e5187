Release 1.2
===========

This run is one ``make signoff`` on a fresh clone of commit ``7400445`` beside the project checkout,
with an empty ``build/``, at the flow's pinned thread counts. It started at 09:45 UTC on 2026-12-25 and
was stopped at 11:47, during the base flow's final report, at the end of a session; its saved stages
through detailed routing stayed in its build folder. In the next session the same checkout was moved
forward to commit ``ec2913e``, whose flow, scripts, configurations and Makefile targets of the build are
those of ``7400445`` (the commits between them add records, documents and ``make decap-image``), and the
build went on from the routed database with the rest of ``make signoff``'s steps: ``make final``, ``make
eco``, ``make fill`` and ``make signoff-checks SIGNOFF_ARGS="--record"``. The release run (``signoff run
signoff/cmc.toml --release -j 6``) started beside the sign-off checks on the same build and was lost to
the memory limit; it ran again alone after them (below). ``make handoff`` ran after sign-off's report.
Commit ``ec2913e`` is tagged ``v1.2``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan
     - 3.2
   * - global placement, resizing, detailed placement
     - 16.1
   * - clock tree
     - 5.7
   * - global route
     - 17.0
   * - detailed route, antenna repair, fill cells
     - 70.8
   * - final report and GDS (after the stop)
     - 10.6
   * - ECO round ``eco`` with its extraction and final stage
     - 54.4
   * - ECO round ``eco2`` with its extraction and final stage
     - 83.1
   * - decap cells, detailed route, metal fill, with its extraction and final stage
     - 51.1
   * - sign-off with density, and the project's checks
     - 80.4

The stages add up to 6 h 32 min, against 4 h 27 min in signoff_11. From the final report on, the
extra-rule DRC of run drc_extra_4 ran beside the build at four jobs, which accounts for part of the
longer times against signoff_11; we did not measure how much.

The build repeats earlier runs. Both ECO rounds wrote logs equal to signoff_11's line for line, apart
from times and paths. The final database ``final.odb`` and the final DEF are byte-identical to those of
run decap_1 (MD5 ``cba42b1191b3777d8ff44785473a644d`` for the database), which ran the same fill stage on
a copy of signoff_11's database. The final GDS differs from decap_1's in 1,254 bytes, all of them in the
date fields of the library and cell header records (BGNLIB and BGNSTR), and KLayout's ``strmcmp`` finds
no difference between the two, object by object (exit 0). ``strmcmp`` fails on two GDS files that do
differ (the two ECO rounds' GDS of this build: exit 1, "Instances differ in cell cmc"). The fill stage
placed 177,051 decap cells, left no net to route again, and its detailed route ended with 0 violations
and no antenna violation; the metal fill wrote the same shapes on every layer as decap_1. ``make
decap-image`` on this build wrote a picture identical to runs/decap.png, byte for byte: Activ (green)
and GatPoly (red) in a 60 x 40 um window of the north centre, where the decap cells are the wide poly
plates between the logic cells.

.. image:: decap.png
   :width: 450

Sign-off
--------

``make signoff-checks SIGNOFF_ARGS="--record"`` ran sign-off at eight jobs from 17:59 to 18:58 UTC,
and the project's checks after it, to 19:19; it ended with exit status 0::

    PASS  ir           2 of 2 items passed, 2059 s
    PASS  lvs          10 of 10 items passed, 2820 s
    PASS  rtl          7 of 7 items passed, 3397 s
    PASS  routing      6 of 6 items passed, 3466 s
    OPEN  drc          3 of 4 items passed, 3562 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN cmc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passed except drc, whose one failing item is TopMetal2's global density, the 'tool:' row of
signoff/pending; this run is that row tried again with the same version of sign-off (1.6d), with the
same result. The main rules found no marker, and LVS passed with the fill and the decap cells in the GDS.
The record check is not applicable in a run that writes the record. ``--record`` wrote runs/signoff.csv
again, and the file came out identical to the one committed from run decap_1. Of the report's 94
figures, only the RTL simulation's time (4.85 s against 4.97 s) differs from decap_1's. The main
figures::

    setup/func/slow_1p08V_125C 0.2819 ns (at least 0), u_enc_score.score_first_top$_DFF_P_/Q to u_enc_trellis.metric_next[2][9]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C 0.027365 ns (at least 0)
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[1].capture_data[33]$_DFF_P_/Q 270.9 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[2].u_sram.u_macro/A_ADDR[5] 0.3859 ns (at most 0.5952)
    drop/VSS 0.11825 % (at most 3), 1.42 mV
    drop/VDD 0.104 % (at most 3), 1.25 mV
    power 81.97 mW on the workload (typical corner), leakage 0.159 mW

The density deck read::

    Activ      Density % = 38.95%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 27.06%  [Min = 15.00%]
    Metal1     Density % = 41.27%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.81%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.43%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.17%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 39.20%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 35.54%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Release run
-----------

``signoff run signoff/cmc.toml --release -j 6 --out build/signoff/release`` started at 17:59 UTC,
beside the sign-off checks at eight jobs. The two sign-off processes held about 12 to 13.5 GB each, and
with their decks, extraction and drop analysis the machine's memory in use reached 46.2 GB of 47 GB at
18:25 (no swap). At 18:30 the kernel's out-of-memory killer ended the release run's own process (13.5
GB), which we had given the higher OOM score so that the sign-off checks would survive. By then 22 of
its checks had passed (lock, design, size, structure, bench, antenna, crossings, equiv, placement,
coverage, parasitics, electrical, slack, corners, grid, exceptions, constrained, clocks, macros, sdc,
power, gatesim); drc, lvs, ir, mutants, record and the rest had not ended, so the run has no verdict. We
ended the tools that it had left running, by their process ids.

The release run started again at 19:04, when the sign-off checks had ended their own sign-off run,
at eight jobs with only the project checks and ``make handoff`` beside it, and ended at 19:57 after
53 min with exit status 1::

    FAIL  drc          3 of 4 items passed, 3015 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  routing      6 of 6 items passed, 3147 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cmc (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so TopMetal2's 'tool:' row fails it, and every other check passed, the
record check among them (19 of 19 figures within 2% of runs/signoff.csv).

Extra-rule DRC
--------------

Run drc_extra_4 ran sign-off's drc with the kit's extra rules and density on the GDS of decap_1, which
is the same layout as this build's GDS (above). It ended after 2 h 19 min at four jobs with no marker of
the 862 rules of the main and extra decks; only TopMetal2's density failed, the 'tool:' row of
signoff/pending. It did not run on this build's GDS file itself, since its content is the same.

Project checks
--------------

The project's checks ran on the final database after sign-off, each with its failing demonstration,
and all passed::

    FOURSTATE PASS no unknown output after both resets
    check_floorplan: clean
    PASS 16 chains of 50 to 743 flops
    PASS utilization 50.74% (at most 60%): standard cells 1369221 um2 and SRAMs 1200819 um2 over a core of 5065050 um2
    PASS pass-through: 0 faults in 128 bits (same x within 0.48 um, north and south, bit 0 at the west end)
    PASS hold buffers 1.00% of standard-cell area (under 8%): 839 cells, 13693 of 1369221 um2
    PASS TopMetal2: 0 uses in the block (none: the layer is the chip's)
    PASS clk skew at slow 0.514 ns (at most 0.6), 11143 registers from 3.198 to 3.713 ns
    PASS clk skew at fast 0.228 ns (at most 0.45), 11143 registers from 1.413 to 1.641 ns
    PASS current density: 2962546 segments in 2 files, worst ratio 0.396

Each failing copy failed as intended: the floorplan copy on its layer range and pin channels, the
swapped scan copy with ``FAIL 2 of 16 chains``, the broken final database on utilization,
pass-through, hold buffers, TopMetal2 and clock skew, and the current check with a ratio of 22.886.

Views
-----

``make handoff`` ran from 18:59 to 19:13 UTC (14 min 37 s), beside the project checks and the start of
the release run. The view check passed::

    PASS fast max view latest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (pt_out[120] fall)
    PASS fast min view earliest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (pt_out[58] fall)
    PASS slow max view latest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (scan_out[14] rise)
    PASS slow min view earliest clock-to-output: 452 values against the block with derates, optimistic by at most 0.00 ps, pessimistic by at most 0.01 ps (pt_out[75] fall)
    PASS views: 0 of 53 items failed, 8616 timing values compared

Setup and hold at every input (492 values in each item) read 0.00 ps optimistic in both views at both corners. The
broken copies failed 7 of 53 items, as they should. The four Liberty views, the abstract LEF and the
netlist are byte-identical to those of ``make handoff`` on decap_1.

Fill bound
----------

``make fill-bound`` did not run on this build. Its input, the final database, is byte-identical to
decap_1's, where the bound ran (runs/decap_1.rst): with all 855,616 fill shapes tied to ``VSS``, setup
+0.205 ns at slow, hold +0.024 ns at fast, worst capacitance 274.7 fF, worst slew 0.398 ns, power
82.94 mW.

Not checked
-----------

- TopMetal2's density fails (0% against 25%), in signoff/pending as a 'tool:' row; ``make check-final``
  stands in for it.
- The extra-rule DRC ran on decap_1's GDS, the same layout, not on this build's file.
- The build was stopped once and went on from its saved routed database in the next session, at a later
  commit with the same flow.
