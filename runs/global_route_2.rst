Global route of the kept tree
=============================

This run took the tree of cts_2 through ``make global-route`` at 6 threads, with 0.65 on Metal2, 0.4 on
Metal3 and 0.15 on Metal4 and Metal5.

Congestion
----------

The route ended without overflow::

    Metal2          348866        135387           38.81%             0 /  0 /  0
    Metal3          734716        214703           29.22%             0 /  0 /  0
    Metal4          860199         79515            9.24%             0 /  0 /  0
    Metal5          997410         84127            8.43%             0 /  0 /  0
    Total          2941191        513732           17.47%             0 /  0 /  0

As in global_route_1, the early passes overflowed only over the SRAMs (3,913 gcells after the fifth pass
and 1,048 after the tenth, all vertical), and none was left at the fifteenth. No reported pass overflowed in
the channels, the corridor, the corner turns or the lanes. The picture below is written by ``make
congestion-image``. It shows the SRAMs (grey outlines), the channels and the corridor (green) and the
overflow after the fifth pass (orange), each gcell drawn 30 um wide.

.. image:: congestion.png

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - pin access
     -
     - 3 min 11 s
   * - global route
     - no overflow
     - 4 min 53 s
   * - repair_design
     - 29 buffers on 28 nets (12 slew, 27 capacitance violations)
     - 5 min 27 s, while global_route_1 still ran on the same cores
   * - repair_timing, setup
     - WNS -0.646 to +0.002 ns, 84 endpoints, 136 buffers
     - 1 min 14 s (with hold)
   * - repair_timing, hold
     - 77 endpoints, 76 hold buffers
     -
   * - incremental route after repair
     -
     - 4 min 19 s

The first run of this step spent more than 50 minutes in the stock antenna repair, on one thread, and was
stopped. The figures here come from a second run on the same tree with SKIP_ANTENNA_REPAIR=1 on the
command line, which took 20 minutes in all. Antennas are therefore unchecked. The pin access, route and
repair times above are from the first run. The second took 3 min 49 s, 5 min 6 s, 6 min 11 s and 1 min 20 s
for the same steps, since both shared the six cores.

Timing at global route
----------------------

Slack is in ns with global-route parasitics, after repair.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - slow
     - -0.046
     - -0.087
     - +0.085
     - 0.000
   * - fast
     - +2.433
     - 0.000
     - +0.030
     - 0.000

The worst setup path is the add-compare-select step from u_ct_in.acs_first to
gen_lane[0].u_lane.path_metric[39]. As in place_1, that one register drives all four lanes through a
buffer tree before the step's own logic starts, and a copy of it in each lane is the fix. That copy is already
in the RTL (run place_2, +0.19 ns at global placement), but this run started from place_1's netlist, so the
clock tree and global route have still to be rerun on it. The worst hold
paths are scan shifts into SCD pins (u_classmap.central[55], +0.085 ns at slow) and, at the fast corner,
u_classmap.gen_pair[0].read_arriving at +0.030 ns, which is the repair margin.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Slow
     - Fast
   * - register arrival (ns)
     - 3.649 to 4.161, mean 3.914
     - 1.773 to 2.146, mean 1.966
   * - skew (ns)
     - 0.512
     - 0.373
   * - port registers from the mean (ns)
     - 0.235 at most
     - 0.180 at most
   * - SRAMs early against their drivers (ns)
     - 1.08 to 1.39
     - 0.57 to 0.74

The SRAMs are earlier here than after the tree, because the trunk wires are shorter on global-route
parasitics than the placement estimate made them. There are 577 hold buffers (9,422 um2, 0.70% of the
1,338,570 um2 of standard cells).

Not checked
-----------

No detailed route was run. Antennas, the overflow of the incremental routes after repair and the shift
mode were not looked at.
