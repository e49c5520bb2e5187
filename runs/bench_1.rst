Bench, coverage and mutants
===========================

The sign-off function checks ran on the full RTL (``make bench``, commit ``fe21410`` and the test-mode case
added after it). All eleven bench runs take 2.4 s of simulation, and the check about 25 s with the Verilator
build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items pass
   * - bench
     - 15 of 15 items pass; read 2.857 and program 4.000 cells per cycle in the workload run
   * - coverage
     - passes (lines and branches at 90% or more); 9 points in constant functions are not counted
   * - mutants
     - passes both bars, with three survivors in the first draw

The first bench run on the integrated RTL failed every read case. The BM and P table entries sit behind
clock gates, and the simulator models an asynchronous clear by its edge. With ``rst_n`` low from time zero
no edge came and the gates gave no clock, so the tables kept their power-up values and read 0::

    BENCH FAIL BM[0][1] reset value: 404 reads 00000000, expected 00000004

The gates of the tables and of the class-map state are now open while ``rst_n`` is low, which gives those
flops clock edges during the reset (commit ``83693ab``).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``test_mode`` stuck at 0 in the ``pclk`` copy of the ``clk`` reset state (``cmc_reset_sync``, in
       ``u_apb``)
     - new case in the ``apb`` run: in test mode ``CLKRST[1]`` must read 1 in the first access after ``rst_n``
       rises. The mutant, applied to a copy of the RTL, fails it.
   * - ``gen_pair[1].driver_menable`` in ``u_classmap`` never reset
     - open, equivalent at the ports. The flop's input needs ``reading`` or ``write_pending``, both reset,
       so it clears at the first ``clk`` edge inside the reset, which the minimum reset length with both
       clocks running guarantees. Until then the access already loaded into the pair's drivers is carried
       out instead of dropped. A read is never captured, since ``read_arriving`` is reset. A write changes
       one word, but the reset clears every valid bit and the map is read only for a valid block, which
       gets all eight words written again before it becomes valid.
   * - ``acs_decision_push`` in ``u_ct_in`` never reset
     - open, equivalent at the ports. The flop is written only while ``running``, which is reset, so the
       mutant keeps its old value (usually 1) through the reset and loads 0 at the end of step 0 of the first
       slot. Its only use is ANDed with ``acs_enable``, which is 0 while ``running`` is 0 and is fed from the
       reset ``lookup_valid``, so no lane pushes a decision while the two designs differ.

The two lost-reset mutants were later applied to a copy of the RTL and simulated beside the
unchanged design in every bench run and in three runs with resets in mid-traffic, 40 of them aimed between
a pair-1 driver edge and the SRAM edge. No output differed, while the mutated flops differed thousands of
times. No port-level test can catch them. Sign-off's own equivalence proof, which would set them aside,
stops undecided at its frame limit ("No output failed in 7 frames ... Reached limit on the number of
timeframes (8)"), so they stay counted as survivors, and both bars are met with them.

Gate-level simulation, equivalence and the scan-shift simulation have not been run.
