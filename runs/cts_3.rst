Clock tree on the current netlist
=================================

This run builds the tree of cts_2 again, unchanged in its scripts, on the netlist of place_2 (one
``acs_first`` flop per lane, reset on the read output's ``tlast`` and ``tuser``). It ran at 6 threads from
``make place`` through ``make cts`` and took 3 min 32 s, of which the tree took 15 s and the repair 14 s.

Repair after the tree fixed 6 setup endpoints and 574 hold endpoints, with 564 hold buffers at the margin
of 0.03 ns. The worst setup path before repair was the recovery check of ``u_classmap.block_pending``
from the clk reset synchronizer, and it ended met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS / TNS, slow (ns)
     - -0.771 / -3.344
     - +0.129 / 0.000
   * - hold WNS, slow / fast (ns)
     - -0.245 / -0.301
     - +0.094 / +0.025
   * - clk register arrival, slow (ns)
     - 3.392 to 3.849, mean 3.638
     - same
   * - clk register arrival, fast (ns)
     - 1.775 to 2.083, mean 1.913
     - 1.775 to 2.081
   * - port registers from the mean, slow / fast (ns)
     - 0.246 / 0.134
     - 0.245 / 0.134
   * - hold buffers
     - 0
     - 564, 9,210 um2, 0.69% of 1,339,352 um2

The SRAMs came out early against their driver registers by 0.61 to 0.99 ns at slow and 0.06 to 0.48 ns at
fast. SRAMs 6 and 7 are the least early (0.613 slow, 0.059 fast), since the feed chosen for that pair is a
late tree net, and their input holds took most of the hold buffers' share on that side. The plan's 0.7 ns
of useful skew is met by pairs 0 to 2 at slow only.
