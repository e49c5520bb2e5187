First clock tree
================

This run built the clock trees on the legal placement of detail_place_1 with ``make cts`` at 6 threads,
in its own work folder. The tree step took 3 min 8 s, of which the tree itself took 15 s.

Tree
----

CTS_ARGS gives leaves of 8 sinks at most and a buffer every 100 um, and no non-default rule. Before the
tree is built, flow/cts_pre.tcl dissolves the fences and takes the eight SRAM clock pins off clk. The tree
builder then split clk into a tree for the 244 clock gates and one for the 1,111 ungated registers, and
balanced the two with 135 delay buffers at the root of the register tree. Every buffer is sg13g2_buf_16.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sinks
     - Leaf buffers
     - Depth
     - Mean sink wire (um)
   * - clk, clock gates
     - 244
     - 61
     - 13
     - 4,073
   * - clk, ungated registers
     - 1,250
     - 199
     - 15 to 16
     - 2,356
   * - pclk
     - 56
     - 0
     - 2
     - 454

The pclk tree is the root buffer and one level, next to the APB registers at the west edge. Below the 244
clock gates each gated net got a tree of its own. The clk arrival at the 11,140 register clock pins, from
late paths after repair, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arrival (ns)
     - Mean (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
   * - slow
     - 3.708 to 4.239
     - 3.983
     - 0.530
     - 0.256 at most (513 registers)
   * - fast
     - 1.917 to 2.315
     - 2.109
     - 0.398
     - 0.170 at most

The port registers are those that reach a stream or pass-through port through logic alone, and they stay
within the 0.5 ns that the skew rule allows with macros.

SRAM clocks
-----------

flow/cts_post.tcl hangs each pair of SRAMs on the finished register tree through one new buffer at the
pair's pin channel. Its feed is the tree net, among those with fewer than 8 sinks, whose arrival plus an
estimate of the new buffer and wire lies 0.7 ns ahead of the pair's driver registers. The feed was chosen
again twice with the buffer and wire measured.

.. list-table::
   :header-rows: 1

   * - Pair
     - SRAMs early at slow (ns)
     - SRAMs early at fast (ns)
   * - SRAMs 0 and 1
     - 0.656
     - 0.345
   * - SRAMs 2 and 3
     - 0.726
     - 0.415
   * - SRAMs 4 and 5
     - 0.593
     - 0.114
   * - SRAMs 6 and 7
     - 0.797
     - 0.392

Early means the mean late arrival at the pair's driver registers less the late arrival at the SRAM clock
pin. The buffer at the channel loaded its feed with the whole wire from the feed to the channel. For SRAMs
4 and 5 that buffer took 0.83 ns at the fast corner, and the slow edge at the SRAM raised its hold time.

Timing after the tree
---------------------

The SDC is sourced again after ``set ::clock_tree_built 1``, so that the port budgets count from the
registers' mean arrival, and repair_timing runs with a hold margin of 0.03 ns. Slack is in ns, with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS, slow
     - -0.125
     - +0.011
   * - setup TNS, slow
     - -0.188
     - 0.000
   * - setup WNS, fast
     - +2.373
     - +2.373
   * - hold WNS, slow
     - -0.426
     - +0.076
   * - hold TNS, slow
     - -79.645
     - 0.000
   * - hold WNS, fast
     - -0.314
     - +0.029
   * - hold TNS, fast
     - -61.632
     - 0.000
   * - hold buffers
     - 0
     - 763 (12,459 um2, 0.93% of cell area)

Of the 763 hold buffers, 264 drive SRAM pins, so the SRAM clocks were not early enough. The worst hold
path after repair ends at SRAM 5 at the fast corner::

    0.131    2.099 ^ u_classmap.gen_pair[2].driver_address[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.297    2.397 ^ hold29335/X (sg13g2_dlygate4sd3_1)
    ...
    0.828    2.059 ^ sram_clock_buffer_2/X (sg13g2_buf_8)
    0.293    2.363   library hold time
             0.035   slack (MET)

The worst setup path is still the add-compare-select step from u_ct_in.acs_first to
gen_lane[2].u_lane.path_metric[39], at +0.011 ns.
