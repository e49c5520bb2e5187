Floorplan
=========

Outline
-------

The outline is sized from the floorplan database, after scan replacement and the tie cells of the constant
SRAM pins, because scan flops are larger than the plain ones (63.5 against 49.0 um2). The utilization counts
standard cells and SRAMs over the core area, as the sign-off placement figure does.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after scan replacement
     - 1,124,016 um2
   * - eight SRAMs of 784.48 x 191.34 um
     - 1,200,830 um2
   * - cells and SRAMs
     - 2,324,846 um2
   * - core area at 46%
     - 5,054,013 um2
   * - core, 5,744 sites by 486 rows
     - 2757.12 x 1837.08 um (5,065,050 um2, 45.9%)
   * - die
     - 2766.72 x 1844.48 um (exactly 1.5 to 1)

The core starts at (4.80, 3.78) so that its rows and sites lie on the routing grid. The die is 9.60 um wider
and 7.40 um taller than the core, which keeps the ratio exact on whole rows and sites.

SRAM towers and corridor
------------------------

Each tower stands flush with the north edge of the core, the north-west one against the west edge and the
north-east one against the east edge. From north to south a tower holds SRAM 4t (R0, pins down), an 80 um pin
channel, SRAM 4t+1 (MX, pins up), a gap of 5 um, SRAM 4t+2 (R0), a second 80 um channel and SRAM 4t+3 (MX).
That gives a tower of 930.36 um, whose south edge is at y = 910.50 um.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - SRAMs 0 to 3
     - 4.80 to 789.28
     - 910.50 to 1840.86
   * - SRAMs 4 to 7
     - 1977.44 to 2761.92
     - 910.50 to 1840.86
   * - pin channel rows, pairs (0, 1) and (4, 5)
     - tower width
     - 1579.52 to 1639.52
   * - pin channel rows, pairs (2, 3) and (6, 7)
     - tower width
     - 1111.84 to 1171.84
   * - pass-through corridor
     - 794.40 to 895.20
     - 3.78 to 1840.86
   * - pt_in[i] and pt_out[i], Metal4
     - 814.08 + 0.48 i
     - north and south edges

A keep-out of 10 um lines each pin edge, and 4.8 um the other edges that face the core. The channel rows
between the keep-outs (60 um, 15 rows) hold only the cells of their pair: 414 tie cells, 77 driver registers
and 64 capture registers with their 64 selects. The corridor holds the 256 pass-through flops with their tie
cells, the north stage under the north pins and the south stage above the south pins.

West pins stand between y = 24 um and the towers, from south to north rd_out, then clk, rst_n, test_mode,
scan_en and the scan ports, then prg_in, then pclk, presetn and the APB. East pins stand in the same span,
bin_in below lvl_out. All of them are on Metal3.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on every row boundary
     - 0.44
     - 3.78
   * - Metal5
     - core straps in the middle of a row, VDD and VSS one row apart
     - 1.2
     - 102.06
   * - Metal5
     - SRAM straps, three pairs a macro
     - 2.2
     - 84.57
   * - TopMetal1
     - straps and block pins
     - 2.2
     - 75.6

The SRAM straps sit 10 um, 94.57 um and 179.14 um above the macro's south edge. In R0 and in MX alike one VDD
strap then crosses the VDD! pins (the 39 um next to the pin edge) and two cross VDDARRAY!. The six straps of a macro
take about 40 of its 455 Metal5 tracks. TopMetal2 is not used.
