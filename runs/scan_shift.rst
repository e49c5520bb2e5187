Scan shift through the stitched chains
======================================

The sign-off command does not trace scan chains, so ``make scan-shift`` flushes them in simulation. It writes
the netlist of the global placement (``3_3_place_gp.odb``) with OpenROAD, follows each chain from
``scan_in[i]`` to its scan output through the netlist, and compares the result with the stitcher's chain
report. It then shifts the netlist in Verilator with test_mode and scan_en at 1, the resets released, and clk
and pclk in phase at 40 ns. Every chain gets its own xorshift pattern for 1,486 cycles, twice the longest
chain, and each scan_out[i] must return exactly what scan_in[i] carried, delayed by the chain length from the
report.

The cell models come from the slow standard-cell Liberty through Yosys ``read_liberty``. That leaves out
sg13g2_slgcp_1, since its Liberty describes it only as an integrated clock gate, so the testbench holds its
own latch model of the cell. The SRAMs are empty port shells read from their Liberty, which is enough because
no scan path passes through them. Buffers and delay cells on a chain net are followed as part of the net, so
that the same script can read a database after repair.

Results
-------

All 16 chains passed. The netlist, the report and the simulation agree on every length, and every one of the
11,193 scan flops sits on a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in report
     - Flops in netlist
     - Delay in shift
     - Misses
   * - 0, 7
     - clk
     - 742
     - 742
     - 742
     - 0
   * - 1 to 6, 8 to 14
     - clk
     - 743
     - 743
     - 743
     - 0
   * - 15
     - pclk
     - 50
     - 50
     - 50
     - 0

The target took 52 s at two threads. Writing the netlist and tracing the chains take
about 1 s each, building the Verilator model of the 61,637 cells takes about 48 s, and the shift itself
0.02 s.

Failing demonstration
---------------------

``make scan-shift-fails`` swaps scan_in[3] and scan_in[4] at their first flops in a copy of the netlist and
passes only if the check then fails. It failed on both chains, in the trace and in the shift alike:

.. code-block:: text

       3    clk     743      743   none     374  FAIL ends at scan_out[4], first or last flop differs from the report, scan_out does not return scan_in at the report length
       4    clk     743      743   none     374  FAIL ends at scan_out[3], first or last flop differs from the report, scan_out does not return scan_in at the report length
   FAIL 2 of 16 chains

A netlist in which the last flop of chain 9 had its scan input tied low was also run once outside the check. The trace
found 742 flops against 743 in the report, the shift found no delay that matched (379 misses), the check
reported the cut-off flop as outside every chain, and it exited with code 1.

What was not checked
--------------------

- The simulation has no delays, so hold on the shift paths is left to the sign-off timing in shift mode.
- Verilator folds the constant scan_en into the cells, so the functional D inputs and the clock-gate enables
  are not exercised. Only the shift path and the gated clocks are.
- Capture is not simulated and no pattern set is generated.
- The run used the placed database, before the clock tree and hold repair. The target reads another database
  with ``make scan-shift PLACED=<odb>`` and should be run again on the routed block.
