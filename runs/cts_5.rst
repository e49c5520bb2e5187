Clock tree with buffers every 200 um
====================================

The clk tree of signoff_7 reaches its registers 3.67 to 4.25 ns after the clock edge at the slow corner,
on an 8.51 ns period. We read that tree from the databases of signoff_7 after the tree step and after the
global route, found what sets its depth, and built it once more with the buffer distance at 200 um. The
trial started from the global placement of signoff_7 in a work folder of its own, and went through
``make cts`` and ``make global-route`` at 6 threads (2 min 52 s and 7 min 13 s). Its legal placement before
the tree was identical to signoff_7's (same database checksum), so the tree settings are the only change.

Reading of the tree
-------------------

The tree builder splits clk at the root into two trees. The 244 clock gates form one, which it treats as
macro sinks and clusters four to a leaf buffer. The 1,114 ungated registers form the other. Each gated net
then gets a tree of its own below its gate. The clk port sits on the west edge at (0, 175), and the root
of the gate tree stands at the die centre.

The mean arrival at the 10,029 gated registers at the slow corner (3.958 ns) is made up as follows. The
times are differences of arrival between the outputs of successive tree cells, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Cells on the path
     - Time (ns)
   * - port driver, one repeater and the wire to the root at the die centre
     - 2
     - 1.042
   * - gate tree, levels of the H-tree
     - 12 (7 of them chained repeaters)
     - 1.517
   * - delay buffers in the gate tree
     - 5.7 on average
     - 0.617
   * - clock gate
     - 1
     - 0.243
   * - tree below the gate
     - 3.6 on average
     - 0.538

The ungated registers see the first repeater (0.641 ns), then 8 delay buffers at the root of their tree
(1.005 ns) and 17 levels (2.244 ns, 8 of them chained repeaters). So the depth is set by three things:

- Distance buffering across the die. With a buffer every 100 um, 7 of the 12 levels of the gate tree and
  8 of the 17 of the register tree are repeaters with a single load, about 0.12 ns each. The clock wire
  (2.49 ohm/um, 0.145 fF/um) adds only about 7 ps over 200 um behind an sg13g2_buf_16, so the repeater's
  own delay is what the distance costs.
- The balance between the branches. The gate branches that carry no delay buffer end at 3.93 to
  3.96 ns. They are the trellis gate (164 registers), which takes 0.43 ns because of a slow edge at its
  input, and the class-map driver and capture gates of pairs 2 and 3. Every other branch is padded up to
  them. Of the 143 delay buffers, 135 balance the gates against each other inside the gate tree, and 8 put
  the register tree 1.0 ns later to match.
- The wire from the port to the die centre (about 1 ns), which any tree rooted there pays.

The clock gates are not the cause. Each gate stands on average 20 um from the centroid of its registers
(32 um weighted by register count, 187 um at most), and the tree below a gate takes 0.26 to 0.83 ns,
mostly by fanout, since the Liberty limit of 8 caps the leaves. Holding the gates closer would shorten
nothing.

One leaf of the gate tree matters at the global route. ``clkbuf_leaf_28_clk`` at (408, 1170) drives three
gates, two of them 440 um to the north, across SRAMs 1 and 2. With routed parasitics the slow edge at
their inputs makes the pair-0 capture gate take 0.68 ns instead of 0.25, and its 64 registers set the
latest arrival (4.566 ns), so the skew at the global route is 0.926 ns against 0.581 after the tree. The
macro clustering allows leaf diameters up to 1,569 um, which permits such a leaf.

Plan
----

The largest part of the depth that a setting can remove is the chained repeaters, so the buffer distance
was raised to the top of the range that served on this kit:

::

    CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
        -distance_between_buffers 200 -apply_ndr none

The tree builder reported the gate tree at depth 9 (was 13) and the register tree at 10 to 11 (was 15 to
16). On the gated path the H-tree levels dropped from 12 to 8 (1.126 ns, 0.39 ns less), and the tree below
the gates from 3.6 to 2.7 levels on average.

Results
-------

Figures are from the two databases of each run, read with placement parasitics after the tree and with
global-route parasitics after the global route. Slack is in ns. Clock power is the Clock group of
``report_power`` at the slow corner, with the STA's default activity and not the workload's. It covers the
tree buffers and clock gates. Clock-net capacitance is pin plus wire capacitance of every net from clk to
the register clock pins, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_7, tree
     - This run, tree
     - signoff_7, global route
     - This run, global route
   * - clk arrival at registers, slow (ns)
     - 3.671 to 4.252
     - 3.354 to 3.799
     - 3.640 to 4.566
     - 3.262 to 4.211
   * - mean and skew, slow (ns)
     - 3.951, 0.581
     - 3.566, 0.446
     - 3.870, 0.926
     - 3.500, 0.949
   * - clk arrival at registers, fast (ns)
     - 1.892 to 2.263
     - 1.729 to 2.126
     - 1.766 to 2.474
     - 1.593 to 2.324
   * - mean and skew, fast (ns)
     - 2.057, 0.371
     - 1.893, 0.398
     - 1.902, 0.707
     - 1.747, 0.731
   * - delay buffers
     - 143
     - 138
     - 143
     - 138
   * - clock buffers, all
     - 3,362
     - 3,001
     - 3,362
     - 3,001
   * - clock-tree cell area, gates included (um2)
     - 160,026
     - 143,651
     - 160,026
     - 143,651
   * - clock-net capacitance (pF)
     - 143.1
     - 135.9
     - 160.0
     - 151.9
   * - clock power (mW)
     - 23.3
     - 21.9
     - 24.1
     - 22.7
   * - setup WNS / TNS, slow
     - +0.139 / 0.000
     - +0.142 / 0.000
     - -0.078 / -0.438
     - -0.093 / -0.403
   * - hold WNS, slow / fast
     - +0.037 / +0.030
     - +0.113 / +0.027
     - +0.069 / +0.031
     - +0.036 / +0.030
   * - hold buffers
     - 436 (0.53%)
     - 438 (0.53%)
     - 640 (0.77%)
     - 605 (0.73%)
   * - global-route overflow
     - n/a
     - n/a
     - 0
     - 0

All clock buffers are sg13g2_buf_16. The counts are the tree builder's cells, the repeater at the port
and the eight SRAM clock buffers. After the tree the SRAM clocks came out 0.91 to 0.99 ns early at the slow
corner and 0.25 to 0.49 ns at the fast one (signoff_7: 0.78 to 0.97 and 0.23 to 0.47), now fed from the
delay chain at the root of the register tree.

The worst setup path at the global route is the add-compare-select step in both runs, but it got 15 ps
worse here::

    Startpoint: u_ct_in.acs_first[1]$_DFFE_PN0P_
    Endpoint: gen_lane[1].u_lane.path_metric[9]$_DFF_P_
          0.001    3.571 ^ u_ct_in.acs_first[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     1    0.204   11.340 ^ gen_lane[1].u_lane.u_acs_gate.u_cell/GCLK (sg13g2_slgcp_1)
          0.001   11.690 ^ gen_lane[1].u_lane.path_metric[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                   -0.093   slack (VIOLATED)

Its launch registers (``acs_first``) are ungated and hang on the register tree, and its capture registers
hang below the lane's ACS gate. The register tree is padded to the slowest gate branch, so ``acs_first``
is clocked after ``path_metric``. At the global route the launch was up to 0.080 ns late in signoff_7 and
up to 0.131 ns late here, which the smaller derate over the shorter tree does not make up.

Verdict
-------

Not adopted. The 200 um distance takes 0.39 ns off the insertion delay at the slow corner and 0.16 ns at
the fast one, removes 361 clock buffers, and lowers the clock-net capacitance by 5% and the hold buffers
at the global route from 0.77% to 0.73% of cell area. But setup WNS at the global route is 15 ps worse
(-0.093 against -0.078 ns), and setup must be no worse for a change of the tree. The flow keeps
``-distance_between_buffers 100``.

Still open
----------

- The ACS path's slack follows the balance between the register tree and the lanes' ACS branches, not
  the depth of either. A shorter tree would pay off only together with a fix that clocks ``acs_first`` no
  later than the ACS gates' registers.
- The gate-tree leaf across the pair-0 SRAMs sets the skew at the global route in both runs. Limiting the
  gate clusters' diameter (``-macro_clustering_max_diameter``) was not tried.
- Clock power was not read with the workload's activity, and neither run went past the global route.
