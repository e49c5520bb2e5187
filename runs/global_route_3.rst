Global route of the current netlist
===================================

This run took the tree of cts_3 through ``make global-route`` at 6 threads with the adjustments of
global_route_2 (0.65 on Metal2, 0.4 on Metal3, 0.15 on Metal4 and Metal5). It stopped after the router's
30 extra iterations::

    Metal3          734716        228149           31.05%             1 /  0 /  2
    Metal5          997410         80607            8.08%             1 /  0 /  3
    Total          2941191        520856           17.71%             2 /  0 /  5
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All five gcells were horizontal ones at x = 1980 to 1987 um and y = 1101.6 to 1137.6 um, the west mouth of
the pin channel between SRAMs 6 and 7, each one track short (usage 20 to 24 for capacities 19 to 23). It
is the spot of global_route_1. That channel is closed by the core edge at its east end, so the pair's
write data, capture data and clock nets all leave through this mouth. The netlist of place_2 places
slightly more there than place_1's did, and global_route_2's margin of no overflow at 0.4 was gone.

A second run (global_route_4) tried to keep 0.4 on Metal3 everywhere and give only the four mouths less
reserve, with ``set_global_routing_region_adjustment`` on Metal3 and Metal5 over 80 um by the channel's
height. The router then counted 2,371,726 Metal3 resources instead of 734,716 and 2,634,208 on Metal5
instead of 997,410, and ended with 4,904 overflowing gcells, most of them on Metal2 and Metal4. The
command's figures were not understood, and it was dropped. The fix that followed (global_route_5) lowers
the reserve on the horizontal layers everywhere, to 0.35 on Metal3 and 0.1 on Metal5.
