Sign-off after the last ECO round's margin and bypass
=====================================================

This run goes on from the clone of signoff_8. The clone was moved to commit ``2f189f0``, whose changes touch
only the last ECO round (``CMC_ECO_SIZING_MARGIN`` of 15% and ``CMC_ECO_CLOCK_BYPASS`` in ``flow/config.mk``
and ``flow/eco.tcl``), so ``make eco`` redid that round alone on the first round's unchanged database,
then its final stage and its install. Sign-off ran with ``--record``. The project's checks ran after it,
each with its failing demonstration, on the same final database.

The last round
--------------

::

    [INFO FLW-0935] delaybuf_65_clk bypassed: its sinks hang on clknet_leaf_44_clk
    [INFO FLW-0933] place26119: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0930] 59 nets to route again

The round took out ``delaybuf_65_clk`` and sized 11 drivers from the extraction of the first round:
``place26119``, nine ``fanout*`` buffers and one inverter, each from size 1 to size 2. It routed 59
nets again.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS cmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_8
     - signoff_9
   * - setup at slow, func (ns)
     - +0.280
     - +0.282
   * - hold at fast (ns)
     - +0.027
     - +0.027
   * - worst capacitance at slow (limit 300 fF)
     - 300.9 fF, ``place26119/X``
     - 270.9 fF (90.3%), a flop's ``Q`` in the class map
   * - worst slew at slow (limit 0.595 ns)
     - 0.386 ns at an SRAM address pin
     - 0.386 ns (64.8%), the same pin
   * - static drop, VSS and VDD
     - 0.135% and 0.110%
     - 0.135% and 0.110%
   * - power over the workload (typical)
     - 81.85 mW
     - 81.83 mW
   * - standard-cell area
     - 1,369,262 um2
     - 1,369,221 um2

No pin lies within 5% of its slew or capacitance limit at any corner. The worst hold path at fast ends on
a scan flop's ``SCD`` pin in the read lanes, as in signoff_8.

Project checks
--------------

::

    PASS clk skew at slow 0.514 ns (at most 0.6), 11143 registers from 3.198 to 3.713 ns
    PASS clk insertion at slow 3.459 ns mean (at most 4.5)
    PASS clk skew at fast 0.228 ns (at most 0.45), 11143 registers from 1.413 to 1.641 ns
    PASS clk insertion at fast 1.538 ns mean (at most 2.5)
    PASS pclk skew at slow 0.015 ns (at most 0.6), 50 registers from 0.410 to 0.426 ns
    PASS utilization 50.74% (at most 60%)
    PASS hold buffers 1.00% of standard-cell area (under 8%): 839 cells, 13693 of 1369221 um2
    PASS current density: 1032546 segments in 2 files, worst ratio 0.267
    PASS 16 chains of 50 to 743 flops

The bypass took 86 ps off the latest registers at slow (3.799 to 3.713 ns) and left the earliest where
they were, so the clk skew fell from 0.601 to 0.514 ns at slow and from 0.270 to 0.228 ns at fast. The
four-state and floorplan checks passed, and each failing demonstration failed as it should.

Both rows of ``signoff/pending`` are settled by this run, and the file is removed.
