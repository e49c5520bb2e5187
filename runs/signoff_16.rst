Sign-off with the all-ones start
================================

The bench change of runs/bench_4.rst gives the ``reset_clk`` run an all-ones start, and gate-level
simulation had not run with it. This run is one ``make signoff SIGNOFF_ARGS="--record"`` on a fresh clone
of commit ``a12c4dc``, with an empty ``build/``, started at 06:35 UTC on 2026-12-27. Since release 1.3 the
RTL, constraints and flow are unchanged, and only the bench, the documents and the project's checks
differ. The run took 4 h 5 min, beside a CI check from 06:36 to 06:55. Sign-off ran from 09:36 to 10:28
UTC and the project's checks after it.

Result
------

Sign-off's verdict is the release's, with the TopMetal2 'tool:' row still failing on sign-off 1.6d::

    PASS  bench        16 of 16 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 1799 s
    PASS  mutants      2 of 2 items passed, 1957 s
    OPEN  drc          3 of 4 items passed, 3139 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
    SIGNOFF OPEN cmc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Gate-level simulation runs each bench run from three random starts and from all ones. It adds its own
start after the run's plusargs, for example on the final netlist::

    ... bench +verilator+seed+1 +test=reset_clk +verilator+rand+reset+1 +period_ns=8.51 +verilator+rand+reset+2 +verilator+seed+3

The project's checks of ``make signoff`` at ``a12c4dc`` passed, each with its failing demonstration
(four-state, floorplan, scan shift, final database, current density). The close-step proof joined that
list one commit later and ran only in CI and ``make ci`` runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_14 (release 1.3)
     - signoff_16
   * - setup at slow, hold at fast
     - +0.129 ns, +0.033 ns
     - +0.129 ns, +0.033 ns
   * - cell area, wire length
     - 1,353,775 um2, 3.94084e6 um (runs/signoff.csv)
     - 1,353,775 um2, 3,940,844 um
   * - clk skew at slow and fast (check-final)
     - 0.574 ns, 0.329 ns
     - 0.574 ns, 0.329 ns
   * - static drop on ``VDD``
     - 0.152% (1.83 mV)
     - 0.152% (1.83 mV)
   * - power over the workload run
     - 81.70 mW over 33,457 ns
     - 81.44 mW over 33,617 ns
   * - bench cycles
     - 3,923
     - 3,941

The power and the bench's cycle count moved because the ``workload`` run has held the design to the
interface note's cycle figures since runs/bench_3.rst, which added APB reads to it and made it 160 ns
longer. ``--record`` wrote both figures into runs/signoff.csv. The database was not compared with release
1.3's byte for byte, because release 1.3's database is not on this machine. Every layout and timing
figure above is the same.

Not run
-------

The extra-rule DRC, the release run, ``make handoff`` and the supply feed analysis were not repeated.
