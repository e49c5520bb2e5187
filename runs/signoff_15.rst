Release 1.3 from an empty build
===============================

Release 1.3 (runs/signoff_14.rst) was built in two parts: ``make signoff`` on a clean clone, stopped three
times, then its last ECO round, fill stage and sign-off again from the saved stages. This run is one
``make signoff SIGNOFF_ARGS="--record"`` on a fresh clone of commit ``37af5b3`` beside the project
checkout, with an empty ``build/`` and the flow's pinned thread counts, started at 13:27 UTC on
2026-12-26. Between ``d13f5cf`` (tag ``v1.3``) and ``37af5b3`` only README.rst, doc/interface.rst and
doc/integration.rst changed, and the build reads none of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Minutes
   * - synthesis, floorplan
     - 13:29
     - 2.2
   * - global placement, resizing, detailed placement
     - 13:38
     - 8.6
   * - clock tree
     - 13:42
     - 4.0
   * - global route
     - 13:50
     - 7.9
   * - detailed route, antenna repair, fill cells
     - 14:22
     - 32.8
   * - final report and GDS
     - 14:30
     - 7.4
   * - ECO round ``eco`` with its extraction and final stage
     - 15:06
     - 35.9
   * - ECO round ``eco2`` with its extraction and final stage
     - 15:27
     - 21.1
   * - fill stage
     - 15:58
     - 31
   * - sign-off with density, and the project's checks
     - 16:45
     - 47

The whole run took 3 h 18 min, beside the TopMetal2 DRC run below until 13:52, the bench work of
runs/bench_3.rst and a CI check of ``8b3bf0f`` from 14:44 to 14:59.

Same database
-------------

The stages up to the clock tree wrote the same databases as signoff_13, byte for byte. Global route
onwards differ in a few bytes of each .odb, while their logs match line for line but for times and
paths, and so do the logs of both ECO rounds. The end products are the same as release 1.3's:

- ``final.odb`` is identical to release 1.3's, byte for byte.
- ``final.gds`` has the same 13,330,288 records as release 1.3's, identical but for the dates in the
  library and structure headers (compared by a scratch script that blanks those dates).

So the picture of release 1.3 (runs/routed_14.png) is also that of this run.

Sign-off
--------

Sign-off ran at eight jobs from 15:58 to about 16:34 UTC::

    PASS  lvs          10 of 10 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1350 s
    PASS  routing      6 of 6 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1559 s
    PASS  rtl          6 of 6 items passed, 1568 s
    OPEN  drc          3 of 4 items passed, 2129 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN cmc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals signoff_14's, and ``--record`` rewrote runs/signoff.csv without a change::

    setup/func/slow_1p08V_125C 0.12897 ns, u_classmap.fetch_sram[1]$_DFFE_PP_/Q to u_classmap.central[11]$_SDFF_PP0_/D
    hold/func/fast_1p32V_m40C 0.033114 ns, gen_lane[2].u_lane.gen_bank[0].decision_entry[2][59]$_DFF_P_/Q to u_enc_emit.upper_data[16]$_DFFE_PP_/SCD
    setup/shift/slow_1p08V_125C 13.532 ns, scan_en to u_ct_in.gen_bank[0].gen_row[3].u_gate.u_cell/SCE
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[0].capture_data[22]$_DFF_P_/Q 271.9 fF (at most 300)
    port_skew/func/slow_1p08V_125C/clk 0.27976 ns (at most 0.5); port_skew/shift/slow_1p08V_125C/clk 0.29668 ns (at most 1.2)
    drop/VSS 0.12117 % (at most 3), 1.45 mV; drop/VDD 0.15242 %, 1.83 mV
    total 81.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The project's checks passed, and each failing demonstration failed as intended::

    PASS clk skew at slow 0.574 ns (at most 0.6), 11143 registers from 2.942 to 3.516 ns
    PASS clk skew at fast 0.329 ns (at most 0.45), 11143 registers from 1.295 to 1.624 ns
    PASS TopMetal2: 0 uses in the block (none: the layer is the chip's)
    PASS current density: 2997403 segments in 2 files, worst ratio 0.453

``make handoff`` and ``make fill-bound`` ran after it, side by side, from 16:47 to about 16:55. The view
check passed 53 items over 8,616 values with 0.00 ps of optimism, and the broken copies failed 7 of 53,
as intended. The four Liberty views, the abstract and the netlist are identical to release 1.3's. With
all fill shapes tied to ``VSS``::

    setup +0.060288 ns at slow, hold +0.045987 ns at fast, power 82.665 mW
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[0].capture_data[22]$_DFF_P_/Q 283.2 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[4].u_sram.u_macro/A_ADDR[5] 0.4522 ns (at most 0.5952)

TopMetal2 row tried again
-------------------------

Before this build, ``signoff run signoff/cmc.toml --only drc -j 8 --out build/signoff/drc15`` ran on
release 1.3's GDS with the sign-off installed for this session (1.6d), from 13:26 to 13:52 UTC. TM2.c
still fails at 0% against the kit's global minimum of 25%, and the row stays a 'tool:' row with
``make check-final`` standing in::

    OPEN  drc          3 of 4 items passed, 1522 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]

Timing views
------------

Sign-off's guide now says to write a block's timing view for each corner in a session of its own,
because with several corners loaded the fast view gets the slow delays. ``make handoff`` already does
so: scripts/handoff.mk runs write_timing_model and the block timing once per corner, each session
reading that corner's Liberty and extraction alone. The clock-to-output of ``pt_out[0]`` at the first
load index reads 3.330 ns in the slow max view and 1.506 ns in the fast one.

Not checked
-----------

- TopMetal2's density, the 'tool:' row.
- The extra DRC rules and the release run were not repeated, because the GDS equals release 1.3's,
  on which they ran in signoff_14.
- The supply-feed runs were not repeated, for the same reason.
