First detailed route
====================

This run took global_route_5 through ``make route`` at 8 threads. The router converged in 16 min 29 s::

    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 438754.
    [INFO DRT-0267] cpu time = 01:10:13, elapsed time = 00:12:20, memory = 3542.28 (MB), peak = 3888.46 (MB)

The antenna repair that follows (``MAX_REPAIR_ANTENNAS_ITER_DRT``) then ran on one thread for over
15 minutes without a line of output, as the repair on the global route had in global_route_2. Its only
message was::

    [WARNING GRT-0281] Net scan_en has a large fanout of 11438 terminals.

The scan enable had no buffer tree at all. The flow SDC held ``scan_en`` and ``test_mode`` at 0 by case
analysis, as sign-off's func mode does, so repair_design took the net for a constant and never buffered
it. The net would have failed sign-off's fanout limit of 8 and its slew limits, and the antenna check
spends its time on this one net of 11,438 gate pins.

The run was stopped. The SDC now applies the case analysis only in sign-off's sessions, so the flow sees
both test controls as free inputs: their nets get buffer trees, and the shift paths get hold repair at the
flow's clock. The whole flow is run again from synthesis, because the SDC is one of its inputs.

Not checked: timing, antennas and DRC of this route.
