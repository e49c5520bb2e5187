SRAM capacitance limit
======================

The first global placement of the full RTL stopped in the timing-driven repair::

    [ERROR RSZ-0169] Max cap for driver u_classmap.gen_sram\[7\].u_sram.u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

The kit's Liberty views give A_DOUT ``max_capacitance : "6.4e-14"`` in a library whose unit is 1 pF, so the
limit reads as 6.4e-14 pF instead of 64 fF. The slow, typical and fast views all carry it.

The top Makefile now writes run-time copies of the three views under build/cmc/lib with the limit set to
0.064 pF, and the flow reads those. Sign-off reads the kit's views, where the same limit will fail the
electrical check on every A_DOUT net until it is listed under [[timing.macro_pin]].

.. list-table::
   :header-rows: 1

   * - SRAM views
     - Global placement
   * - kit's views
     - RSZ-0169 after 30 s
   * - copies with 0.064 pF
     - complete, 3 min 41 s
