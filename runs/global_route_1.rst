First global route
==================

This run took the tree of cts_1 through ``make global-route`` at 6 threads, with the layer adjustments of
flow/global_route_pre.tcl: 0.65 on Metal2, 0.15 on Metal4 and Metal5, and first 0.5, then 0.4 on Metal3.
The adjustments are set only in the global-route step, so the placer never saw them.

Overflow at the channel mouth
-----------------------------

With 0.5 on Metal3 the router stopped after its 30 extra iterations::

    Metal3          605345        197916           32.69%             1 /  0 /  1
    Metal5          997410        105791           10.61%             1 /  0 /  5
    Total          2811820        516179           18.36%             2 /  0 /  6
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All six overflowing gcells were horizontal ones at x = 1980 to 1987 um and y = 1101 to 1174 um, which is the
west mouth of the channel between SRAMs 6 and 7. That channel is closed by the core edge at its east end,
so every net to its drivers, captures and tie cells leaves through this mouth, where each gcell had 20
horizontal tracks for 21 nets. The other three channels did not overflow.

With 0.4 on Metal3 the same tree routed without overflow (Metal3 usage 29.3%, all layers 17.5%). The
overflow of the early passes, 3,913 gcells after the fifth pass and 1,100 after the tenth, was all
vertical and over the SRAMs. The SRAMs block Metal2 to Metal4 and Metal5 runs horizontally, so the towers
have no vertical track at all, and the router's first passes took nets straight across the SRAMs between
a tower's two channels (SRAMs 1 and 2, 5 and 6). The later passes moved them out through the mouths, and no
overflow was left at the fifteenth.

Timing
------

Repair on global-route parasitics began at a setup WNS of -0.622 ns (80 endpoints, all in the lanes'
add-compare-select step), against +0.011 ns on placement parasitics after the tree. It ended at -0.092 ns
with 3 endpoints left (RSZ-0062) and added 98 hold buffers. This run was stopped during antenna repair,
after more than ten minutes in it, to give the cores to global_route_2, so it has no final report.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - pin access
     - 2 min 47 s
   * - global route (Metal3 at 0.4)
     - 4 min 33 s
   * - repair_design (27 buffers on 26 nets)
     - 1 min 0 s
   * - repair_timing
     - 52 s
   * - incremental route after repair
     - 3 min 34 s
