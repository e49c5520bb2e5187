Global route with less reserve on the horizontal layers
=======================================================

This run took the tree of cts_3 through ``make global-route`` at 6 threads with 0.65 on Metal2, 0.35 on
Metal3, 0.15 on Metal4 and 0.1 on Metal5, after global_route_3 overflowed at a channel mouth. It took
18 min 33 s in all, with no antenna repair (``SKIP_ANTENNA_REPAIR``, see the detailed route's record).

Congestion
----------

The route needed 12 of the extra iterations and ended without overflow::

    Metal2          348866        135288           38.78%             0 /  0 /  0
    Metal3          808739        233861           28.92%             0 /  0 /  0
    Metal4          860199         79486            9.24%             0 /  0 /  0
    Metal5         1068566         70705            6.62%             0 /  0 /  0
    Total          3086370        519340           16.83%             0 /  0 /  0

The incremental routes after repair wrote no congestion report, so they did not overflow either.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - pin access
     -
     - 2 min 55 s
   * - global route
     - no overflow
     - 4 min 51 s
   * - repair_design
     - 38 buffers on 37 nets, 6 resized (19 slew, 27 capacitance violations)
     - 39 s
   * - repair_timing, setup
     - 62 endpoints, WNS -0.032 ns after 169 iterations, 82 buffers, 25 resized
     - 7 min 51 s with hold
   * - repair_timing, hold
     - 101 endpoints, 100 hold buffers
     -

Timing at global route
----------------------

Slack is in ns with global-route parasitics, after repair and the final incremental route.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - slow
     - -0.115
     - -0.201
     - +0.107
     - 0.000
   * - fast
     - +2.539
     - 0.000
     - +0.030
     - 0.000

The worst setup path is the lane add-compare-select step, ``u_ct_in.acs_first[2]`` to
``gen_lane[2].u_lane.path_metric[8]``: 7.82 ns from the launch clock pin to the capture pin, of which the
flop's clock-to-output takes 0.57 ns, two placement buffers 0.68 ns and the 30 gates of the step the rest.
The capture clock passes the lane's clock gate and arrives 0.29 ns after the launch.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Slow
     - Fast
   * - register arrival (ns)
     - 3.353 to 3.919, mean 3.571
     - 1.653 to 2.147, mean 1.775
   * - skew (ns)
     - 0.566
     - 0.494
   * - port registers from the mean (ns)
     - 0.234 at most
     - 0.206 at most
   * - SRAMs early against their drivers (ns)
     - 1.02 to 1.55
     - 0.50 to 0.91

There are 664 hold buffers (10,843 um2, 0.81% of the 1,342,912 um2 of standard cells). Detailed routing was
started on this database, with setup 0.115 ns short, since global-route parasitics read setup worse than
extraction does.
