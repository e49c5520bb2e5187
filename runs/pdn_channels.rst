Power grid channels
===================

The first grid had Metal5 straps of 2.2 um at a pitch of 100.8 um in the core grid, next to the Metal1 rails
and the TopMetal1 straps. pdngen stopped on the floorplan, before the RTL was complete (ports and SRAMs in
place)::

    [WARNING PDN-0178] Remaining channel (4.8000, 45.1400) - (2592.0000, 60.7000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (4.8000, 98.0600) - (2592.0000, 113.6200) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Every Metal5 strap left a band of rails across the whole core without a via stack to TopMetal1. Moving the
straps to the middle of a row, clear of every rail, cut the channels from 34 to 9 but left them. The grid
built without the Metal5 core straps, and with them but without the rails, so the wide straps kept the rail
stacks from landing. The likely rule is the two cuts that Metal5 needs on any wire of 1.4 um or more
(MINIMUMCUT 2 WIDTH 1.4 in the technology LEF).

.. list-table::
   :header-rows: 1

   * - Metal5 core straps
     - Result
   * - 2.2 um, pitch 100.8 um
     - PDN-0179, 34 channels
   * - 2.2 um, in the middle of a row, pitch 102.06 um
     - PDN-0179, 9 channels
   * - 1.2 um, in the middle of a row, pitch 102.06 um
     - built, no warning
   * - 0.8 um, in the middle of a row, pitch 102.06 um
     - built, no warning

The core straps are now 1.2 um wide, in the middle of a row, with VDD and VSS one row apart. The SRAM straps
stay 2.2 um wide, since no rails run over the macros. The static drop has not been computed yet.
