SRAM clocks through a trunk buffer
==================================

The tree of cts_1 is kept. This run changes only how flow/cts_post.tcl feeds the SRAM clock pins, after
cts_1 left 264 hold buffers on SRAM pins. The tree step took 3 min 24 s.

Two changes were tried. Feeds from tree nets within 400 um of the channel keep the wire short, but near
the towers every such net is a late one, and the SRAMs came out up to 0.33 ns late. That variant needed
905 hold buffers and was dropped. The kept change puts a trunk buffer beside the feed's driver, which then
sees one more pin and no long wire, and a second buffer at the channel, which gives the SRAMs a sharp
clock edge. Without the second buffer the 0.36 ns trunk wire tripled the SRAM's hold time at the fast
corner (0.976 ns against 0.293 ns). The target is now 0.9 ns ahead of the driver registers at the slow
corner and as far ahead in proportion at the fast one, because the hold check takes the early launch
against the late SRAM clock and the 5% derates over a 4 ns insertion delay take about 0.2 ns of it.

.. list-table::
   :header-rows: 1

   * - Pair
     - Early at slow, cts_1 (ns)
     - Early at slow, this run (ns)
     - Early at fast, cts_1 (ns)
     - Early at fast, this run (ns)
   * - SRAMs 0 and 1
     - 0.656
     - 0.709
     - 0.345
     - 0.211
   * - SRAMs 2 and 3
     - 0.726
     - 0.924
     - 0.415
     - 0.459
   * - SRAMs 4 and 5
     - 0.593
     - 0.998
     - 0.114
     - 0.499
   * - SRAMs 6 and 7
     - 0.797
     - 0.977
     - 0.392
     - 0.411

The feed for SRAMs 0 and 1 was chosen worse in the last of the three rounds, since the estimate only
scales the trunk's delay with its length.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_1 after repair
     - Before repair
     - After repair
   * - setup WNS / TNS, slow
     - +0.011 / 0.000
     - -0.143 / -0.245
     - +0.011 / 0.000
   * - setup WNS, fast
     - +2.373
     - +2.262
     - +2.262
   * - hold WNS / TNS, slow
     - +0.076 / 0.000
     - -0.258 / -20.162
     - +0.076 / 0.000
   * - hold WNS / TNS, fast
     - +0.029 / 0.000
     - -0.192 / -38.146
     - +0.028 / 0.000
   * - hold buffers
     - 763 (0.93%)
     - 0
     - 501 (8,181 um2, 0.61%)
   * - hold buffers on SRAM pins
     - 264
     - 0
     - 93

.. list-table::
   :header-rows: 1

   * - Corner
     - Register arrival (ns)
     - Mean (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
   * - slow
     - 3.717 to 4.200
     - 3.975
     - 0.484
     - 0.209 at most (513 registers)
   * - fast
     - 1.923 to 2.315
     - 2.105
     - 0.392
     - 0.141 at most

Slack is in ns with placement parasitics, after the SDC was sourced again on the built tree. Of the 93
hold buffers on SRAM pins, 73 serve SRAMs 0 and 1, which are only 0.21 ns early at the fast corner, and
20 serve SRAMs 6 and 7.
A fourth round of the feed choice, or a target set at the fast corner, should remove them.
