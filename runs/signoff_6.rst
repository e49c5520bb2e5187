Sign-off after the sizing round
===============================

This run judges the first ECO round of signoff_4 followed by the second round as ``make eco`` now runs it,
driver sizing alone on the extraction of signoff_4's database (``make eco-parasitics eco-round
eco-install ECO_VARIANT=eco2``). The first round here is the older one, which sized no driver before
repair_design. Sign-off ran at 6 jobs.

The round resized five buffers and routed seven nets again::

    [INFO FLW-0933] fanout32899: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0933] fanout32938: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0933] fanout32947: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0933] place25897: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0933] wire32913: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0930] 7 nets to route again

Every check passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst capacitance is now 293.8 fF at ``_167039_/Y`` (limit 300 fF), and the worst slew 0.431 ns at an
SRAM address pin (limit 0.595 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_4
     - signoff_6
   * - slew, pins over at slow
     - 79
     - 0
   * - capacitance, pins over at slow
     - 4
     - 0
   * - setup, func, slow (ns)
     - +0.156
     - +0.156
   * - hold, worst over corners and modes (ns)
     - +0.048
     - +0.048
   * - placed cells
     - 69,462
     - 69,462
   * - standard-cell area (um2)
     - 1,367,130
     - 1,367,140
   * - power (mW)
     - 82.05
     - 82.05

The project's own checks were not run on this database. It was not built by one ``make signoff``, and
the first round of a clean build also sizes drivers, so its database differs in a few cells.
