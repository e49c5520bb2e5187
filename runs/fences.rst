Fences and the global placer
============================

The pass-through corridor and the four SRAM pin channels were first exclusive regions, made in the floorplan
with their groups. The global placer diverged at its first iteration::

    [INFO GPL-0014] Region name: passthru_corridor.
    [INFO GPL-0015] Region area:                173746.944 um^2
    [INFO GPL-0017] Fixed instances area:       1301323.968 um^2
    [INFO GPL-0019] Utilization:                    -1.466 %
    ...
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer charged every region with the fixed area of the whole core (the SRAMs and their keep-outs), so
each region had a negative free area. This was seen on the floorplan before the RTL was complete, and it
does not depend on the netlist.

The cells of the fences are now placed by the floorplan itself, legally and as FIRM. The pass-through flops
stand in the rows next to their pins, each with the tie cell of its reset pin. In each channel the tie cells
stand next to their macro and the driver and capture registers under the pins that they serve. A soft
blockage over each fence keeps the global placer out. After global placement each soft blockage becomes an
exclusive region for the cells inside it, and those cells become PLACED, so that the detailed placer keeps
other cells out and may still move them.

.. list-table::
   :header-rows: 1

   * - Fence
     - Cells
   * - corridor
     - 512 (256 flops, 256 tie cells)
   * - each pin channel
     - 619 (414 tie cells, 77 drivers, 64 selects, 64 captures)

Open: buffers that repair adds to the pass-through leg belong to no group, so the detailed placer would push
them out of the corridor. They must join the corridor's group before detailed placement.
