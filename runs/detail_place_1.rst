Detailed placement in the SRAM towers
=====================================

This run took the global placement of place_1 (copied into its own work folder) through the resizer and
the detailed placer at 6 threads. The detailed placer had never run on this floorplan before, and it
failed three times before the placement was legal.

Stray cells in the channels
---------------------------

The first attempt stopped with 233 cells that it could not place::

    [INFO DPL-0034] Detailed placement failed on the following 233 instances:
    [INFO DPL-0035]  u_classmap.gen_pair\[0\].capture_data\[43\]$_DFF_P__5858
    ...
    [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - Where the global placer left them
     - Cells
   * - inside the channel of SRAMs 0 and 1
     - 107
   * - inside the channel of SRAMs 4 and 5
     - 113
   * - over SRAMs 5 and 6
     - 9
   * - on the keep-out strip below those two channels
     - 4

Of the 233 cells, 190 are tie cells of the channel registers' reset pins, and the rest are buffers and
inverters on the SRAM nets. The global placer only sees the soft blockage over a channel, so it put them
next to the registers that they serve. The exclusive fence then keeps them out of the channel, and the
nearest free row outside it lies beyond the 240 um and 100 rows that the detailed placer may move a cell,
since a tower is closed by SRAMs above and below and by the core edge on one side.

The new hook flow/detail_place_pre.tcl adds each such cell to the group of the nearest channel fence, if
that fence is within 250 um. A cell counts as stray when its centre lies in a channel fence or its outline
touches an SRAM or a hard keep-out. The corridor fence is left out, because its strays can leave it
sideways. In the final run 723 cells joined a channel fence.

Fence edges off the site grid
-----------------------------

With the strays placed, the placement check failed on six cells::

    [WARNING DPL-0008] Region placement check failed (6).
     u_classmap.gen_pair\[0\].capture_data\[62\]$_DFF_P_
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The fences are the channels' soft blockages, whose edges (789.28 um and 1977.44 um in x, 1579.52 um in y)
lie off the 0.48 um sites and 3.78 um rows. The placer put these cells on the last site, which ends
0.32 um outside the fence. The hook now shrinks each fence to the whole sites and rows inside it. A region
keeps its first box even after odb::dbBox_destroy, and the placer then stopped with DPL-0017 on a channel
tie cell, so the hook makes each of those fences again under the same name, with the same members.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - resizer (3_4)
     - 52 buffers on 46 nets, 1 min 46 s
   * - detailed placement (3_5)
     - legal, 1 min 42 s
   * - average and largest move
     - 2.9 um and 213.3 um
   * - wire length (HPWL)
     - +5%

The largest moves are the stray cells that left the SRAMs for a channel. Why the global placer puts cells
over the SRAMs, far from any channel, was not traced.
