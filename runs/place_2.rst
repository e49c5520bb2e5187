Placement after the acs_first split
===================================

Run place_1 found the four worst setup paths, one in each lane, all starting at the single ``acs_first`` flop
of ``u_ct_in``. It selects zero for the path metrics at a segment's first step, so it reached 160 selects in
four lanes through a seven-level buffer tree, 1.35 ns in series with the add-compare-select.

The RTL now gives each lane its own copy, qualified by the lane's valid bit so that synthesis keeps them apart
(commit "One acs_first flop per lane"). ``make place`` was rerun from synthesis with nothing else changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - place_1 slack (ns)
     - place_2 slack (ns)
   * - gen_lane[0]
     - +0.546
     - +0.289
   * - gen_lane[1]
     - +0.101
     - +0.779
   * - gen_lane[2]
     - +0.219
     - +0.560
   * - gen_lane[3]
     - +0.355
     - +0.530
   * - u_classmap
     - +0.820
     - +0.329
   * - u_ct_out
     - more than 1
     - +0.291
   * - worst, TNS
     - +0.101, 0
     - +0.289, 0

The lanes' worst paths still start at their own ``acs_first`` copy, now with a short tree. The class map and
the output corner turn lost margin because the placement moved, not because their logic changed. Hold with
ideal clocks is unchanged (-0.521 ns at the slow corner, at SRAM inputs), since the clock tree is not built.
