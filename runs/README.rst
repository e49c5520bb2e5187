Runs
====

Each run below decided something about the flow. The flow runs at 8 threads. Slack is in ns at the slow
corner with ideal clocks, the hold figure is the worst over both corners, and area is the standard-cell area
(the eight SRAMs add 1,200,830 um2). Overflow is the global placer's routability estimate, since no run has
been routed yet, and no run has reached DRC.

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
   * - `place_2 <place_2.rst>`_
     - global placement
     - +0.289
     - 0.000
     - -0.521
     - congestion 1.062
     - n/a
     - 1,168,058

The floorplan arithmetic is in `floorplan <floorplan.rst>`_, and the choice of four lanes in
`lanes <lanes.rst>`_. The picture below shows run place_1 after global
placement, with the SRAM keep-outs (red), the fences (green), the TopMetal1 and Metal5 straps and the
standard cells (grey). It is written by ``make image``.

.. image:: place.png
