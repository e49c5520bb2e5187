Lane count from the trial netlist
=================================

The read path was synthesized with both lane counts that the plan accepts, with the flow's synthesis settings
(``make synth``, ABC_AREA = 1), to set ``LANES``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flip-flops
     - Read rate (cells per cycle)
   * - 3
     - 49,929
     - 11,520
     - 38,409
     - 9,483
     - 2.143
   * - 4
     - 98,067
     - 52,712
     - 45,355
     - 11,190
     - 2.857

Three lanes come nearer the planned 32,000 cells, but both counts miss it by far more than the 7,000 cells
that one lane costs, and three lanes deliver 2.143 cells per cycle against the specification's goal of 2.85.
We keep four lanes and correct the planned size instead: the block has about 45,000 cells without buffers
and about 62,000 placed cells once tie cells, port buffers and the placer's repair are counted (run place_1).

The two buffer counts are not comparable. ABC adds most of its buffers to high-fanout nets, which the four-lane
netlist has more of, and the floorplan step removes them (REMOVE_ABC_BUFFERS = 1) before placement repairs
the nets again. The LANES = 3 netlist was synthesized only, not placed.
