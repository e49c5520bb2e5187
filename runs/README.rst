Runs
====

Each run below decided something about the flow. The flow runs at 8 threads through global placement and
at 6 from there on. Slack is in ns at the slow corner, with ideal clocks through placement and with the
built tree from then on, the hold figure is the worst over both corners, and area is the standard-cell area
(the eight SRAMs add 1,200,830 um2). Overflow is the global placer's routability estimate through placement
and the global router's count of overflowing gcells from then on. DRC is the count of sign-off's deck
markers (main rules), and slack in the sign-off rows is sign-off's, in func mode at its slow corner, with the
hold figure the worst over all corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `pdn_channels <pdn_channels.rst>`_
     - power grid, failed (PDN-0179)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `fences <fences.rst>`_
     - global placement, failed (GPL-0304)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `sram_liberty <sram_liberty.rst>`_
     - global placement, failed (RSZ-0169)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,124,016
   * - `place_1 <place_1.rst>`_
     - global placement
     - +0.101
     - 0.000
     - -0.521
     - congestion 1.066
     - n/a
     - 1,166,930
   * - `detail_place_1 <detail_place_1.rst>`_
     - detailed placement
     - +0.13
     - 0.000
     - n/a
     - n/a
     - n/a
     - 1,167,294
   * - `cts_1 <cts_1.rst>`_
     - clock tree
     - +0.011
     - 0.000
     - +0.029
     - n/a
     - n/a
     - 1,338,962
   * - `cts_2 <cts_2.rst>`_
     - clock tree
     - +0.011
     - 0.000
     - +0.028
     - n/a
     - n/a
     - 1,334,976
   * - `global_route_1 <global_route_1.rst>`_
     - global route, stopped in antenna repair
     - -0.092
     - n/a
     - n/a
     - 6 at Metal3 0.5, 0 at 0.4
     - n/a
     - n/a
   * - `global_route_2 <global_route_2.rst>`_
     - global route, without antenna repair
     - -0.046
     - -0.087
     - +0.030
     - 0
     - n/a
     - 1,338,570
   * - `place_2 <place_2.rst>`_
     - global placement
     - +0.289
     - 0.000
     - -0.521
     - congestion 1.062
     - n/a
     - 1,168,058
   * - `cts_3 <cts_3.rst>`_
     - clock tree
     - +0.129
     - 0.000
     - +0.025
     - n/a
     - n/a
     - 1,339,352
   * - `global_route_3 <global_route_3.rst>`_
     - global route, failed (GRT-0116)
     - n/a
     - n/a
     - n/a
     - 5
     - n/a
     - n/a
   * - global_route_4, in `global_route_3 <global_route_3.rst>`_
     - global route, failed (GRT-0116)
     - n/a
     - n/a
     - n/a
     - 4,904
     - n/a
     - n/a
   * - `global_route_5 <global_route_5.rst>`_
     - global route
     - -0.115
     - -0.201
     - +0.030
     - 0
     - n/a
     - 1,342,912
   * - `detail_route_1 <detail_route_1.rst>`_
     - detailed route, stopped in antenna repair
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations
     - n/a
   * - `cts_4 <cts_4.rst>`_
     - clock tree, stopped in global route
     - -0.405
     - -50.616
     - +0.030
     - n/a
     - n/a
     - 1,354,488
   * - `signoff_1 <signoff_1.rst>`_
     - GDS, whole sign-off (setup, hold from sign-off's extraction)
     - -0.675
     - -2.788
     - -0.018
     - 0
     - 0
     - 1,363,039
   * - `eco_1 <eco_1.rst>`_, first round (signoff_2)
     - GDS after the timing ECO, whole sign-off
     - +0.156
     - 0.000
     - +0.050
     - 0
     - 0
     - 1,366,766
   * - `signoff_3 <signoff_3.rst>`_
     - GDS after the third ECO try, sign-off stopped in DRC
     - +0.156
     - 0.000
     - +0.048
     - 0
     - n/a
     - 1,367,130
   * - `signoff_4 <signoff_4.rst>`_
     - GDS, whole sign-off, electrical open
     - +0.156
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,367,130
   * - signoff_5, in `eco_1 <eco_1.rst>`_
     - GDS after a second ECO round with buffering, whole sign-off, two capacitance misses
     - +0.156
     - 0.000
     - +0.050
     - 0
     - 0
     - 1,367,361
   * - `signoff_6 <signoff_6.rst>`_
     - GDS after the sizing round, whole sign-off, SIGNOFF PASS
     - +0.156
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,367,140
   * - `signoff_7 <signoff_7.rst>`_
     - one make signoff from a clean checkout, SIGNOFF PASS
     - +0.156
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,366,915
   * - `cts_5 <cts_5.rst>`_
     - global route, tree with 200 um buffer distance, not adopted
     - -0.093
     - -0.403
     - +0.030
     - 0
     - n/a
     - 1,344,189
   * - `margin_1 <margin_1.rst>`_
     - global route, Metal5 parasitics from the extraction and repair margins of 15%, adopted
     - -0.156
     - -0.252
     - +0.029
     - 0
     - n/a
     - 1,363,680
   * - `signoff_8 <signoff_8.rst>`_
     - one make signoff from a clean checkout with the repair margins, one capacitance miss, skew 1 ps over
     - +0.280
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,262
   * - `signoff_9 <signoff_9.rst>`_
     - the last ECO round redone on signoff_8's clone with its margin of 15% and the clock bypass, SIGNOFF PASS
     - +0.282
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,221
   * - `signoff_10 <signoff_10.rst>`_
     - release 1.0: one make signoff from a clean checkout of ``2f189f0``, release run, hand-off views
     - +0.282
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,221
   * - `fill_1 <fill_1.rst>`_
     - metal fill after the last ECO round; sign-off on the filled GDS fails only the Activ and TopMetal2 densities; fill tied to ``VSS`` keeps +0.197 ns of setup
     - +0.282
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,221
   * - `drc_extra_1 <drc_extra_1.rst>`_
     - extra DRC rules on the first fill's GDS, four of six tiles clean, stopped by the machine's shutdown
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `signoff_11 <signoff_11.rst>`_
     - release 1.1: one make signoff from a clean checkout of ``7d27f8c`` with fill and density, SIGNOFF OPEN; release run, hand-off views, fill bound
     - +0.282
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,221
   * - `drc_extra_2 <drc_extra_2.rst>`_
     - extra DRC rules on signoff_11's GDS, four of six tiles clean, tiles 0 and 4 not ended
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a

   * - `decap_1 <decap_1.rst>`_
     - fill stage with decap cells on signoff_11's database of the last ECO round, then sign-off: Activ 38.95%, SIGNOFF OPEN on the TopMetal2 'tool:' row alone
     - +0.282
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,221
   * - `drc_extra_3 <drc_extra_3.rst>`_
     - extra DRC rules on the release 1.1 and decap_1 GDS beside other runs; six processes lost to the out-of-memory killer, no verdict; a third run on the decap_1 GDS had no verdict when the session's runs ended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `drc_extra_4 <drc_extra_4.rst>`_
     - extra DRC rules and density on the decap_1 GDS, alone beside flow stages, four jobs: ended in 2 h 19 min with no marker; only the TopMetal2 'tool:' row fails
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `signoff_12 <signoff_12.rst>`_
     - release 1.2: one make signoff from a clean clone of ``7400445``, gone on from its routed database at ``ec2913e``, with decap cells; SIGNOFF OPEN on the TopMetal2 'tool:' row alone; release run SIGNOFF FAIL on that row alone; hand-off views
     - +0.282
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,369,221
   * - `signoff_13 <signoff_13.rst>`_
     - candidate for release 1.3 with the repaired APB crossing and ``scan_en`` timed in shift: make signoff from a clean clone of ``90cfaf2``, stopped and gone on by hand three times (clock bypass list, fill-stage fix, clock move); SIGNOFF FAIL on one Metal2 density window (24.93% against 25%) beside the TopMetal2 'tool:' row, and check-final fails the clock skew at slow (0.619 ns against 0.6)
     - +0.129
     - 0.000
     - +0.033
     - 0
     - 0
     - 1,353,775
   * - `signoff_14 <signoff_14.rst>`_
     - release 1.3: signoff_13's build with its last ECO round (two far clock leaves moved up one level), fill stage (Metal2 fill 0.42 um apart) and sign-off run again at ``2ad75cf``; SIGNOFF OPEN on the TopMetal2 'tool:' row alone, check-final passes (clk skew 0.574 ns at slow), hand-off views, fill bound +0.060 ns; extra DRC rules without a marker (1 h 6 min); release run SIGNOFF FAIL on the TopMetal2 row alone, record passing
     - +0.129
     - 0.000
     - +0.033
     - 0
     - 0
     - 1,353,775
   * - `signoff_15 <signoff_15.rst>`_
     - release 1.3 from an empty ``build/``: one ``make signoff SIGNOFF_ARGS="--record"`` on a clean clone of ``37af5b3`` in 3 h 18 min; final database identical to signoff_14's and GDS identical but for header dates, same figures, SIGNOFF OPEN on the TopMetal2 'tool:' row alone (tried again in drc15 with sign-off 1.6d), views identical
     - +0.129
     - 0.000
     - +0.033
     - 0
     - 0
     - 1,353,775
   * - `signoff_16 <signoff_16.rst>`_
     - one ``make signoff SIGNOFF_ARGS="--record"`` on a clean clone of ``a12c4dc`` (bench with the all-ones start of ``reset_clk``) in 4 h 5 min; gate-level simulation 24 of 24, SIGNOFF OPEN on the TopMetal2 'tool:' row alone, layout and timing figures those of release 1.3, power 81.44 mW over the longer workload run
     - +0.129
     - 0.000
     - +0.033
     - 0
     - 0
     - 1,353,775

The floorplan arithmetic is in `floorplan <floorplan.rst>`_, and the choice of four lanes in
`lanes <lanes.rst>`_. The bench against the mutant draws is in `bench_1 <bench_1.rst>`_ and
`bench_2 <bench_2.rst>`_, its checks of the interface note's cycle figures in `bench_3 <bench_3.rst>`_, the close step of the input corner turn and the all-ones start in `bench_4 <bench_4.rst>`_, the four-state check in `fourstate <fourstate.rst>`_ and the scan flush in
`scan_shift <scan_shift.rst>`_. The routed block of release 1.0 (signoff_10) is in runs/routed.png, that of signoff_13 in runs/routed_13.png, and that of release 1.3 (signoff_14) in runs/routed_14.png (``make routed-image``). The picture
below shows run place_1 after global placement, with the SRAM keep-outs (red), the fences (green), the TopMetal1 and Metal5 straps and the
standard cells (grey). It is written by ``make image``.

.. image:: place.png

The congestion picture of run global_route_2 is in its record and is written by ``make congestion-image``.
