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
       rises. The mutant, applied by hand, fails it.
   * - ``gen_pair[1].driver_menable`` in ``u_classmap`` never reset
     - open. The flop takes a defined value at the first clock edge inside the reset, and a stray access
       before that can only touch map words whose blocks are invalid, so no output differs. No test was found.
   * - ``acs_decision_push`` in ``u_ct_in`` never reset
     - open. It is defined after the first clock edge inside the reset, and the stacks it would shift are
       rewritten before any traceback reads them. No test was found.

Gate-level simulation, equivalence and the scan-shift simulation have not been run.
